#!/usr/bin/env python3
"""Cells of the kit whose timing arcs differ from one corner's Liberty to another's.

    liberty_arc_sets.py LIB_DIR [NETLIST ...]

Reads every standard cell Liberty file of the kit in LIB_DIR (NLDM, the three
thresholds, SS, TT and FF), lists for each cell its timing arcs (output pin,
related pin, timing type, timing sense and when condition, in file order),
and prints each cell whose arcs at TT or FF are not the same list as at SS.
A timer that loads several corners in one session builds its timing graph
from the first corner's cells, so such a cell's arcs at the other corners
may be matched to the wrong tables. With NETLIST files (gate-level Verilog)
the script also counts the instances of those cells in each. It fails on a
missing file, a file with no cell, or a cell that one corner lacks.
"""
import collections
import gzip
import os
import re
import sys

GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
CORNERS = ("SS", "TT", "FF")


def fail(text):
    print(f"arcs: FAIL {text}")
    sys.exit(1)


def read_arcs(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    cell = pin = None
    arc = None
    depth = 0
    pin_depth = arc_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match and depth == 1:
            cell = match.group(1)
            cells[cell] = []
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match and cell and depth == 2:
            pin, pin_depth = match.group(1), depth
        if stripped.startswith("timing") and re.match(r"timing\s*\(", stripped) and pin:
            arc, arc_depth = {"pin": pin}, depth
        if arc is not None and depth == arc_depth + 1:
            match = re.match(r'(related_pin|timing_type|timing_sense|when)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if match:
                arc[match.group(1)] = match.group(2)
        depth += line.count("{") - line.count("}")
        if arc is not None and depth <= arc_depth:
            cells[cell].append((arc["pin"], arc.get("related_pin", ""), arc.get("timing_type", "combinational"),
                                arc.get("timing_sense", ""), arc.get("when", "")))
            arc = None
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 1:
            cell = None
    if not cells:
        fail(f"no cell in {path}")
    return cells


def main():
    if len(sys.argv) < 2:
        fail("usage: liberty_arc_sets.py LIB_DIR [NETLIST ...]")
    lib_dir = sys.argv[1]
    arcs = {corner: {} for corner in CORNERS}
    for corner in CORNERS:
        for vt in ("RVT", "LVT", "SLVT"):
            for group, release in GROUPS.items():
                path = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}")
                for name, cell_arcs in read_arcs(path).items():
                    arcs[corner][name] = cell_arcs
    differing = {}
    for name, reference in sorted(arcs["SS"].items()):
        for corner in ("TT", "FF"):
            if name not in arcs[corner]:
                fail(f"{name} has no {corner} view")
            if arcs[corner][name] != reference:
                differing.setdefault(name, []).append(corner)
    print(f"arcs: {len(arcs['SS'])} cells read at SS, TT and FF")
    for name, corners in differing.items():
        ss = collections.Counter(arcs["SS"][name])
        other = collections.Counter(arcs[corners[-1]][name])
        extra = sorted((other - ss).elements())
        missing = sorted((ss - other).elements())
        print(f"arcs: {name} differs at {','.join(corners)}: {len(arcs['SS'][name])} arcs at SS, "
              f"{len(arcs[corners[-1]][name])} at {corners[-1]}; "
              f"only at {corners[-1]}: {extra}; only at SS: {missing}")
    print(f"arcs: {len(differing)} cells differ")
    for netlist in sys.argv[2:]:
        if not os.path.exists(netlist):
            fail(f"no netlist {netlist}")
        counts = collections.Counter()
        with open(netlist) as handle:
            for line in handle:
                match = re.match(r"\s*(\S+)\s+\S+\s*\(", line)
                if match and match.group(1) in differing:
                    counts[match.group(1)] += 1
        total = sum(counts.values())
        print(f"arcs: {netlist}: {total} instances of such cells: "
              + ", ".join(f"{name} {count}" for name, count in counts.most_common()))


if __name__ == "__main__":
    main()

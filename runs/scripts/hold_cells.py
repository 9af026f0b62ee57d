#!/usr/bin/env python3
# Hold cells of final netlists

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")

# Cells that are not counted as placed instances
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^(due_lane|fakeram\w*)$")

# Cells of the hold repair
REPAIR_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB[1-4]xp67_ASAP7_75t_\w+$")

# Netlist statements
IDENTIFIER = r"(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+({IDENTIFIER})\s*\((.*)$")
MODULE = re.compile(r"^module\b")
DECLARATION = re.compile(r"^(input|output|inout|wire|assign|supply0|supply1)\b")
CONNECTIONS = re.compile(r"^\(\s*(\.[A-Za-z_]\w*\s*\([^()]*\)\s*(,\s*\.[A-Za-z_]\w*\s*\([^()]*\)\s*)*)?\)\s*;$")
MACRO_SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")


class Unparsed(Exception):
    pass


def fail(message):
    print(f"hold cells: FAIL {message}", flush=True)


def progress(message):
    print(f"hold cells: {message}", flush=True)


def read_sizes(files):
    sizes = {}
    for file in files:
        if not file.is_file():
            raise Unparsed(f"{file} is missing")
        macro = None
        with file.open() as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                    continue
                if words == ["END", macro]:
                    macro = None
                    continue
                match = MACRO_SIZE.match(line)
                if macro and match:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
        progress(f"read {file}, {len(sizes)} cell sizes so far")
    if not sizes:
        raise Unparsed("the LEF files hold no cell size")
    return sizes


# Read the instances of one flat module
# Every statement ends at the semicolon that closes one of its lines, as the
# layout tool writes them. An instance's connections must read as named pins.
def read_instances(path):
    if not path.is_file():
        raise Unparsed(f"{path} is missing")
    instances = []
    modules = 0
    ended = False
    pending = None
    with path.open() as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()

            # Finish a statement that spans lines
            if pending is not None:
                pending["parts"].append(text)
                if text.endswith(";"):
                    close_statement(path, pending, instances)
                    pending = None
                continue

            # Sort the line by its first word
            if not text or text.startswith("//"):
                continue
            if ended:
                raise Unparsed(f"{path}:{number}: text after endmodule: {text[:80]}")
            if MODULE.match(text):
                modules += 1
                if modules > 1:
                    raise Unparsed(f"{path}:{number}: a second module, where a flat netlist has one")
                statement = {"kind": "module header", "line": number, "parts": [text]}
            elif text == "endmodule":
                ended = True
                continue
            elif not modules:
                raise Unparsed(f"{path}:{number}: text before the module: {text[:80]}")
            elif DECLARATION.match(text):
                statement = {"kind": "declaration", "line": number, "parts": [text]}
            else:
                match = INSTANCE.match(text)
                if not match:
                    raise Unparsed(f"{path}:{number}: unparsed line: {text[:80]}")
                master, name, rest = match.groups()
                statement = {"kind": "instance", "line": number, "master": master,
                             "name": name.removeprefix("\\"), "parts": ["(" + rest]}
            if text.endswith(";"):
                close_statement(path, statement, instances)
            else:
                pending = statement
    if pending is not None:
        raise Unparsed(f"{path}: the netlist ends inside the {pending['kind']} of line {pending['line']}")
    if not ended:
        raise Unparsed(f"{path}: the netlist ends before endmodule")
    return instances


def close_statement(path, statement, instances):
    if statement["kind"] != "instance":
        return
    if not CONNECTIONS.match(" ".join(statement["parts"])):
        raise Unparsed(f"{path}:{statement['line']}: unparsed connections of instance {statement['name']}")
    instances.append((statement["master"], statement["name"]))


# Count one level's placed instances and hold cells
def count(level, path, sizes):
    progress(f"{level}: reading {path}")
    instances = read_instances(path)
    progress(f"{level}: {len(instances)} instances read")

    skipped = Counter()
    placed = 0
    repair = 0
    delay = 0
    placed_area = 0.0
    hold_area = 0.0
    hold_masters = Counter()
    for master, name in instances:
        if PHYSICAL.match(master):
            skipped["fill, decap and tap"] += 1
            continue
        if MACRO.match(master):
            skipped["macro"] += 1
            continue
        if master not in sizes:
            raise Unparsed(f"{path}: no LEF size for {master} (instance {name})")
        placed += 1
        placed_area += sizes[master]
        if REPAIR_NAME.match(name):
            repair += 1
        elif DELAY_MASTER.match(master):
            delay += 1
        else:
            continue
        hold_area += sizes[master]
        hold_masters[master] += 1
    left_out = ", ".join(f"{number} {kind}" for kind, number in sorted(skipped.items()))
    progress(f"{level}: left out {left_out or 'nothing'}")
    if not placed:
        raise Unparsed(f"{path}: no placed instance")

    # Print the hold cells by master, then the totals
    progress(f"{level}: hold cells by master " + ", ".join(f"{master} {number}" for master, number in sorted(hold_masters.items())))
    hold = repair + delay
    print(f"hold cells: {level} {hold} of {placed} placed instances ({100 * hold / placed:.1f}%), "
          f"of which {repair} named by the repair and {delay} other delay cells", flush=True)
    print(f"hold cells: {level} cell area {hold_area:.1f} of {placed_area:.1f} um2 of placed instances "
          f"({100 * hold_area / placed_area:.1f}%)", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells among the placed instances of final netlists.")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST", help="level name and its final Verilog netlist")
    parser.add_argument("--lef", action="append", type=Path, help="standard cell LEF (default: the kit's R, L and SL LEFs)")
    arguments = parser.parse_args()

    # Find the kit's cell LEFs
    lefs = arguments.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
        lefs = [Path(platform) / "lef" / f"asap7sc7p5t_28_{threshold}_1x_220121a.lef" for threshold in THRESHOLDS]
    try:
        sizes = read_sizes(lefs)
    except (Unparsed, OSError) as error:
        fail(str(error))
        return 1

    # Count each level
    failures = 0
    for argument in arguments.netlists:
        level, separator, path = argument.partition("=")
        if not separator or not level or not path:
            fail(f"argument '{argument}' is not LEVEL=NETLIST")
            failures += 1
            continue
        try:
            count(level, Path(path), sizes)
        except (Unparsed, OSError, UnicodeDecodeError) as error:
            fail(f"{level}: {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Kit cell models for the scan shift simulation, from the kit's Liberty"""

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")

# Cells with no Liberty view and no pins: fill, decap and taps
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+$")

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;\"]*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*;\s*$")
STATETABLE = re.compile(r"^\s*statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{\s*table\s*:\s*\"([^\"]*)\"\s*;\s*\}\s*$")


class LibertyError(Exception):
    pass


def library_files(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for group in GROUPS:
        for vt in THRESHOLDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            found = [f for f in found if "FAKE" not in f.name]
            if not found:
                raise LibertyError(f"no Liberty file for {group} {vt} {corner} in {folder}")
            files.append(found[-1] if group != "SIMPLE" else found[0])
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def strip(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value


def parse_cell(name, text):
    """Read the pins and the state groups of one cell, skipping timing and power tables."""
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": None}
    depth = 0
    stack = []
    for number, line in enumerate(text.splitlines()):
        code = re.sub(r"/\*.*?\*/", "", line).strip()
        if not code:
            continue
        if number == 0:
            depth = 1
            stack = ["cell"]
            continue
        opens = code.count("{")
        closes = code.count("}")
        inside = stack[-1] if stack else None
        kind = inside.split(":")[0] if inside else None

        table = STATETABLE.match(code)
        if table and depth == 1:
            cell["statetable"] = {"inputs": table.group(1).split(), "nodes": table.group(2).split(),
                                  "rows": [row.strip() for row in table.group(3).split(",") if row.strip()]}
            continue

        if opens == 1 and closes == 0:
            opened = GROUP_OPEN.match(code)
            if not opened:
                raise LibertyError(f"{name}: unparsed line '{code}'")
            group, args = opened.group(1), strip(opened.group(2))
            depth += 1
            if depth == 2 and group in ("pin", "ff", "latch"):
                stack.append(f"{group}:{args}")
                if group == "pin":
                    cell["pins"].setdefault(args, {})
                else:
                    cell[group] = {"vars": [v.strip() for v in args.split(",")]}
            else:
                stack.append("skip")
            continue
        if closes == 1 and opens == 0 and code == "}":
            depth -= 1
            stack.pop()
            if depth == 0:
                break
            continue
        if opens or closes:
            if kind == "skip":
                depth += opens - closes
                continue
            raise LibertyError(f"{name}: unparsed line '{code}'")

        if kind == "skip":
            continue
        attribute = ATTRIBUTE.match(code)
        if not attribute:
            if COMPLEX.match(code):
                continue
            raise LibertyError(f"{name}: unparsed line '{code}'")
        key, value = attribute.group(1), strip(attribute.group(2))
        if kind == "pin":
            cell["pins"][inside.split(":", 1)[1]][key] = value
        elif kind in ("ff", "latch"):
            cell[kind][key] = value
    return cell


def read_cells(files, wanted):
    cells = {}
    for path in files:
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start.start():end])
    return cells


def expression(text, names):
    """Turn a Liberty function into a SystemVerilog expression."""
    if text in ("0", "1"):
        return f"1'b{text}"
    tokens = re.findall(r"\w+|[!*+^&|()']|\S", text)
    out = []
    for token in tokens:
        if re.fullmatch(r"\w+", token):
            if token not in names:
                raise LibertyError(f"function '{text}' names {token}, which is no pin or state")
            if out and (re.fullmatch(r"\w+", out[-1]) or out[-1] == ")"):
                out.append("&")
            out.append(token)
        elif token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^&|()":
            if token == "(" and out and (re.fullmatch(r"\w+", out[-1]) or out[-1] == ")"):
                out.append("&")
            out.append(token)
        elif token == "'":
            raise LibertyError(f"function '{text}' uses a postfix complement, which is not read")
        else:
            raise LibertyError(f"function '{text}' has '{token}', which is not read")
    return " ".join(out)


def row_condition(inputs, values):
    terms = []
    for pin, value in zip(inputs, values):
        if value == "L":
            terms.append(f"!{pin}")
        elif value == "H":
            terms.append(pin)
        elif value != "-":
            raise LibertyError(f"state table input value '{value}' is not read")
    return " && ".join(terms) if terms else "1'b1"


def model(cell):
    name = cell["name"]
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
    internal = [p for p, a in cell["pins"].items() if a.get("direction") == "internal"]
    if not outputs:
        raise LibertyError(f"{name} has no output pin")
    ports = [f"  input  logic {p}" for p in inputs] + [f"  output logic {p}" for p in outputs]
    lines = [f"module {name} (", ",\n".join(ports), ");", ""]
    names = set(inputs)

    # State
    if cell["ff"]:
        ff = cell["ff"]
        state, complement = ff["vars"]
        names |= {state, complement}
        lines.append(f"  logic {state};")
        lines.append(f"  wire {complement} = ~{state};")
        clocked = expression(ff["clocked_on"], names)
        lines.append(f"  wire clocked = {clocked};")
        events = ["posedge clocked"]
        body = []
        if "clear" in ff or "preset" in ff:
            if "clear" in ff and "preset" in ff and ff.get("clear_preset_var1") not in ("L", "H", None):
                raise LibertyError(f"{name}: clear and preset together are not read")
        if "clear" in ff:
            lines.append(f"  wire clear = {expression(ff['clear'], names)};")
            events.append("posedge clear")
            body.append(f"if (clear) {state} <= 1'b0;")
        if "preset" in ff:
            lines.append(f"  wire preset = {expression(ff['preset'], names)};")
            events.append("posedge preset")
            body.append(f"{'else ' if body else ''}if (preset) {state} <= 1'b1;")
        next_state = expression(ff["next_state"], names)
        body.append(f"{'else ' if body else ''}{state} <= {next_state};")
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines += [f"    {line}" for line in body]
        lines.append("  end")
    elif cell["latch"]:
        latch = cell["latch"]
        state, complement = latch["vars"]
        names |= {state, complement}
        lines.append(f"  logic {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append("  always_latch begin")
        lines.append(f"    if ({expression(latch['enable'], names)}) {state} = {expression(latch['data_in'], names)};")
        lines.append("  end")
    elif cell["statetable"]:
        table = cell["statetable"]
        if len(table["nodes"]) != 1:
            raise LibertyError(f"{name}: a state table of {len(table['nodes'])} nodes is not read")
        state = table["nodes"][0]
        names.add(state)
        lines.append(f"  logic {state};")
        lines.append("  always_latch begin")
        first = True
        for row in table["rows"]:
            parts = [part.split() for part in row.split(":")]
            if len(parts) != 3 or len(parts[0]) != len(table["inputs"]) or len(parts[2]) != 1:
                raise LibertyError(f"{name}: state table row '{row}' is not read")
            result = parts[2][0]
            if result == "N":
                value = None
            elif result in ("L", "H"):
                value = "1'b0" if result == "L" else "1'b1"
            else:
                raise LibertyError(f"{name}: state table result '{result}' is not read")
            condition = row_condition(table["inputs"], parts[0])
            keyword = "if" if first else "else if"
            action = f"{state} = {value};" if value else "begin end"
            lines.append(f"    {keyword} ({condition}) {action}")
            first = False
        lines.append("  end")
    elif internal:
        raise LibertyError(f"{name} has internal pins but no state group that is read")

    # Outputs
    for pin in outputs:
        attributes = cell["pins"][pin]
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise LibertyError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def netlist_masters(paths):
    masters = {}
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*)$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = instance.match(line)
                if found:
                    master = found.group(1)
                    pins = found.group(3).strip()
                    masters.setdefault(master, False)
                    if not pins.startswith(");"):
                        masters[master] = True
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        for path in args.netlists:
            if not Path(path).is_file():
                raise LibertyError(f"no netlist {path}")
        masters = netlist_masters(args.netlists)
        if not masters:
            raise LibertyError("the netlists instantiate no kit cell")
        print(f"scan: {len(masters)} kit cells in {' '.join(args.netlists)}")
        files = library_files(args.platform, args.corner)
        cells = read_cells(files, set(masters))
        text = ["// Kit cell models for the scan shift simulation",
                "// Generated by checks/scan_cells.py from the kit's Liberty; not to be edited.", ""]
        physical = 0
        for master in sorted(masters):
            if master in cells:
                text.append(model(cells[master]))
            elif PHYSICAL.match(master) and not masters[master]:
                text += [f"module {master};", "endmodule", ""]
                physical += 1
            else:
                raise LibertyError(f"{master} is in the netlist but in no Liberty file read")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(text))
        print(f"scan: {len(cells)} cell models and {physical} empty physical cells written to {args.out}")
    except (LibertyError, OSError, KeyError) as error:
        print(f"scan: FAIL cell models: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

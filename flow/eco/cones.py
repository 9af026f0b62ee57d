#!/usr/bin/env python3
"""Changed registers and their fan-in cones."""

import argparse
import gzip
import hashlib
import json
import re
import sys

import numpy as np

WORDS = 8
FULL = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZERO = np.zeros(WORDS, dtype=np.uint64)


def fail(message):
    print(f"cones: FAIL: {message}")
    sys.exit(1)


# Cell functions from the Liberty files

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"outputs": {}, "inputs": [], "kind": "logic"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif re.search(r"\blatch\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate" if "clock_gating_integrated_cell" in body else "latch"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = block(body, pin.end())
                segment = re.sub(r"\b(timing|internal_power)\s*\(\s*\)\s*\{", "{", segment)
                segment = strip_groups(segment)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                else:
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


def block(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def strip_groups(text):
    # Keep the pin's own attributes, without its nested groups
    result = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


COMPILED = {}


def compile_function(text):
    if text in COMPILED:
        return COMPILED[text]
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "FULL", expression))
    expression = re.sub(r"\)\s+\(", ") & (", expression)
    COMPILED[text] = compile(expression, text, "eval")
    return COMPILED[text]


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[(){},;.:=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_netlist(path):
    instances = {}
    inputs = []
    outputs = []
    assigns = []
    stream = list(tokens_of(open(path).read()))
    index = 0
    count = len(stream)
    while index < count:
        token = stream[index]
        if token in ("input", "output", "wire", "inout"):
            width = None
            index += 1
            if stream[index].startswith("["):
                width = [int(v) for v in stream[index][1:-1].split(":")]
                index += 1
            names = []
            while stream[index] != ";":
                if stream[index] != ",":
                    names.append(stream[index])
                index += 1
            if token in ("input", "output"):
                bits = []
                for name in names:
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        bits.append(name)
                (inputs if token == "input" else outputs).extend(bits)
            index += 1
        elif token == "assign":
            left = stream[index + 1]
            right = stream[index + 3]
            assigns.append((left, right))
            index += 5
        elif token in ("module", "endmodule"):
            while index < count and stream[index] != ";" and token == "module":
                index += 1
            index += 1
        elif index + 2 < count and stream[index + 2] == "(":
            master, name = token, stream[index + 1]
            index += 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ".":
                    pin = stream[index + 1]
                    index += 3
                    nets = []
                    depth = 0
                    while True:
                        item = stream[index]
                        if item == "{":
                            depth += 1
                        elif item == "}":
                            depth -= 1
                        elif item == ")" and depth == 0:
                            break
                        elif item != ",":
                            nets.append(item)
                        index += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for position, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                index += 1
                if stream[index] == ",":
                    index += 1
            index += 2
            instances[name] = (master, pins)
        else:
            index += 1
    return {"instances": instances, "inputs": inputs, "outputs": outputs, "assigns": assigns}


# Signatures of every net, from random values at the cones' leaves

def leaf_value(key):
    digest = hashlib.sha256(key.encode()).digest() * (WORDS * 8 // 32 + 1)
    return np.frombuffer(digest[:WORDS * 8], dtype=np.uint64).copy()


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.leaves = {}
        for port in netlist["inputs"]:
            self.leaves[port] = f"port:{port}"
        for name, (master, pins) in netlist["instances"].items():
            cell = cells.get(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell is None:
                    # A macro or partition: its outputs are leaves, its inputs ends
                    self.loads.setdefault(net, []).append((name, pin))
                    continue
                if base in cell["outputs"]:
                    self.driver[net] = (name, pin)
                    if cell["kind"] != "logic":
                        self.leaves[net] = f"{name}/{pin}"
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.macro_outputs = set()
        self.alias = dict((left, right) for left, right in netlist["assigns"])
        self.values = {}

    def is_macro_output(self, net):
        return net not in self.driver and net not in self.leaves

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = ZERO
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = FULL
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            if current in self.leaves:
                self.values[current] = leaf_value(self.leaves[current])
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaf_value(f"open:{self.open_key(current)}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist["instances"][name]
            cell = self.cells[master]
            missing = [pins[p] for p in cell["inputs"] if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = cell["outputs"][pin]
            if function is None:
                fail(f"{master} pin {pin} has no function")
            scope = {p: self.values[pins[p]] for p in cell["inputs"] if p in pins}
            scope.update({"FULL": FULL, "ZERO": ZERO})
            self.values[current] = eval(compile_function(function), {}, scope)
            stack.pop()
        return self.values[net]

    def open_key(self, net):
        # A macro's output is named by its pin, and an undriven net by its name
        if not hasattr(self, "macro_pins"):
            self.macro_pins = {}
            for name, (master, pins) in self.netlist["instances"].items():
                if master not in self.cells:
                    for pin, other in pins.items():
                        key = f"{name}/{pin}"
                        if other not in self.macro_pins or key < self.macro_pins[other]:
                            self.macro_pins[other] = key
        return self.macro_pins.get(net, f"net:{net}")

    def cone(self, net):
        gates = []
        seen = set()
        leaves = {}
        stack = [net]
        while stack:
            current = stack.pop()
            while current in self.alias:
                current = self.alias[current]
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("1'"):
                continue
            if current in self.leaves or current not in self.driver:
                leaves[current] = self.leaves.get(current) or f"open:{self.open_key(current)}"
                continue
            name, _ = self.driver[current]
            if name not in gates:
                gates.append(name)
            master, pins = self.netlist["instances"][name]
            for pin in self.cells[master]["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])
        return gates, leaves


# Registers and the clock gates in front of them

def registers_of(design):
    result = {}
    for name, (master, pins) in design.netlist["instances"].items():
        cell = design.cells.get(master)
        if cell and cell["kind"] == "flop":
            result[name] = pins
    return result


def gate_enable(design, clock_net):
    for _ in range(64):
        if clock_net not in design.driver:
            return None
        name, pin = design.driver[clock_net]
        master, pins = design.netlist["instances"][name]
        kind = design.cells[master]["kind"]
        if kind == "clock_gate":
            return name, pins.get("ENA")
        if re.match(r"(BUF|INV|HB)", master) and "A" in pins:
            clock_net = pins["A"]
            continue
        return None
    return None


def tcl(value):
    # Tcl's list form: dictionaries and lists as lists, every word in braces
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if value is None:
        return "{}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if any(c in text for c in "{}\\"):
        fail(f"a name holds a brace or backslash: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="netlist of the database to be changed")
    parser.add_argument("--target", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    print(f"cones: {len(cells)} cells read from {len(args.liberty)} Liberty files")
    start = Design(read_netlist(args.start), cells)
    target = Design(read_netlist(args.target), cells)
    for label, design in (("start", start), ("target", target)):
        print(f"cones: {label} netlist has {len(design.netlist['instances'])} instances")
    unknown = sorted({m for m, _ in target.netlist["instances"].values() if m not in cells})
    print(f"cones: target cells without Liberty, taken as macros: {' '.join(unknown)}")

    start_registers = registers_of(start)
    target_registers = registers_of(target)
    changed = []
    added = sorted(set(target_registers) - set(start_registers))
    removed = sorted(set(start_registers) - set(target_registers))
    compared = 0
    for name in sorted(target_registers):
        if name in added:
            continue
        compared += 1
        reasons = []
        new_pins = target_registers[name]
        old_pins = start_registers[name]
        if not np.array_equal(target.value(new_pins["D"]), start.value(old_pins["D"])):
            reasons.append("next state")
        new_gate = gate_enable(target, new_pins["CLK"])
        old_gate = gate_enable(start, old_pins["CLK"])
        if (new_gate is None) != (old_gate is None):
            reasons.append("clock gate added or removed")
        elif new_gate and not np.array_equal(target.value(new_gate[1]), start.value(old_gate[1])):
            reasons.append("clock gate enable")
        if reasons:
            changed.append((name, reasons))
    print(f"cones: {compared} registers compared, {len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for name, reasons in changed:
        print(f"cones: changed {name}: {', '.join(reasons)}")
    for name in added:
        print(f"cones: added {name}")
    for name in removed:
        print(f"cones: removed {name}")
    if removed:
        fail("the changed RTL removes registers, which this stage does not handle")

    # Gates of the old cones that nothing else reads, which the edit sweeps
    dead = set()
    queue = [start_registers[name]["D"] for name, _ in changed]
    cut = {(name, "D") for name, _ in changed}
    while queue:
        net = queue.pop()
        loads = [load for load in start.loads.get(net, []) if load not in cut and load[0] not in dead]
        if loads or net in start.netlist["outputs"] or net not in start.driver:
            continue
        gate, _ = start.driver[net]
        master = start.netlist["instances"][gate][0]
        if cells[master]["kind"] != "logic" or gate in dead:
            continue
        dead.add(gate)
        for pin in cells[master]["inputs"]:
            if pin in start.netlist["instances"][gate][1]:
                queue.append(start.netlist["instances"][gate][1][pin])
    print(f"cones: {len(dead)} gates of the changed registers' old cones are read by nothing else")

    # Cones to copy: each changed or added register's next state, and the
    # enable of each clock gate in front of an added register
    copies = []
    gates_added = {}
    for name in [n for n, _ in changed] + added:
        pins = target_registers[name]
        gates, leaves = target.cone(pins["D"])
        entry = {"register": name, "master": target.netlist["instances"][name][0], "root": pins["D"],
                 "gates": gates, "leaves": leaves, "added": name in added, "clock_gate": None}
        gate = gate_enable(target, pins["CLK"])
        if name in added and gate:
            gate_name, enable = gate
            entry["clock_gate"] = gate_name
            if gate_name not in gates_added:
                enable_gates, enable_leaves = target.cone(enable)
                gates_added[gate_name] = {"master": target.netlist["instances"][gate_name][0], "root": enable,
                                          "gates": enable_gates, "leaves": enable_leaves}
        copies.append(entry)
    instances = {}
    for entry in copies + list(gates_added.values()):
        for gate in entry["gates"]:
            master, pins = target.netlist["instances"][gate]
            instances[gate] = {"master": master, "pins": pins,
                               "outputs": list(cells[master]["outputs"])}
    leaf_keys = {}
    for entry in copies + list(gates_added.values()):
        leaf_keys.update(entry["leaves"])
    bad = [key for key in leaf_keys.values() if key.startswith("open:net:")]
    if bad:
        fail(f"cone leaves that nothing drives: {' '.join(bad[:10])}")
    result = {"registers": copies, "clock_gates": gates_added, "instances": instances, "leaves": leaf_keys,
              "changed": [{"register": n, "reasons": r} for n, r in changed], "added": added,
              "dead": sorted(dead)}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write("# Generated by flow/eco/cones.py from the synthesized netlists; not to be edited\n")
        handle.write(f"set cones {tcl(result)}\n")
    print(f"cones: {len(instances)} gates in the cones to copy, {len(leaf_keys)} leaves; written to {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan chains of a netlist, traced through its hierarchy"""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


# Read the kit cell models that scan_cells.py wrote
def read_cells(path):
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module (\w+)\s*(\((.*?)\))?;(.*?)^endmodule", text, re.S | re.M):
        name, ports, body = match.group(1), match.group(3) or "", match.group(4)
        pins = dict((pin, direction) for direction, pin in re.findall(r"(input|output)\s+logic\s+(\w+)", ports))
        if "always_latch" in body and "GCLK" in pins:
            kind = "gate"
        elif "always @(" in body:
            kind = "scan_flop" if "SI" in pins and "SE" in pins else "flop"
        elif "always_latch" in body:
            kind = "latch"
        else:
            kind = "logic"
        follow = None
        outputs = [p for p, d in pins.items() if d == "output"]
        inputs = [p for p, d in pins.items() if d == "input"]
        if kind == "logic" and len(outputs) == 1 and len(inputs) == 1:
            assign = re.search(rf"assign {outputs[0]} = (.*);", body).group(1).replace(" ", "")
            if assign == inputs[0]:
                follow = (inputs[0], outputs[0], 0)
            elif assign == f"~{inputs[0]}":
                follow = (inputs[0], outputs[0], 1)
        cells[name] = {"pins": pins, "kind": kind, "follow": follow}
    if not cells:
        raise NetlistError(f"no cell models in {path}")
    return cells


# Structural Verilog
def tokens_of(path):
    text = Path(path).read_text()
    return [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_modules(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(path)
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise NetlistError(f"{path}: '{value}' expected at '{' '.join(tokens[position:position + 8])}'")
            position += 1

        def vector():
            nonlocal position
            if tokens[position] != "[":
                return None
            msb = int(tokens[position + 1])
            expect_at = position + 2
            if tokens[expect_at] != ":":
                raise NetlistError(f"{path}: range expected at '{' '.join(tokens[position:position + 6])}'")
            lsb = int(tokens[expect_at + 1])
            position = expect_at + 2
            expect("]")
            return (msb, lsb)

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                parts = []
                while True:
                    parts.append(expression())
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return ("concat", parts)
            if re.fullmatch(r"\d+'[bB][01]+", token):
                position += 1
                return ("const", token.split("'")[1][1:])
            if token == ")":
                return ("open",)
            position += 1
            name = name_of(token)
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 4
                    expect("]")
                    return ("slice", name, high, low)
                position += 2
                expect("]")
                return ("bit", name, high)
            return ("name", name)

        while position < len(tokens):
            expect("module")
            module = {"name": name_of(tokens[position]), "ports": [], "vectors": {}, "directions": {},
                      "instances": [], "assigns": [], "wires": set()}
            position += 1
            if tokens[position] == "(":
                while tokens[position] != ";":
                    position += 1
            expect(";")
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    width = vector()
                    while True:
                        name = name_of(tokens[position])
                        position += 1
                        module["wires"].add(name)
                        if width:
                            module["vectors"][name] = width
                        if keyword != "wire":
                            module["ports"].append(name)
                            module["directions"][name] = keyword
                        if tokens[position] == ",":
                            position += 1
                            continue
                        expect(";")
                        break
                elif keyword == "assign":
                    position += 1
                    left = expression()
                    expect("=")
                    right = expression()
                    expect(";")
                    module["assigns"].append((left, right))
                else:
                    master = name_of(keyword)
                    instance = name_of(tokens[position + 1])
                    position += 2
                    expect("(")
                    pins = {}
                    while tokens[position] != ")":
                        expect(".")
                        pin = name_of(tokens[position])
                        position += 1
                        expect("(")
                        pins[pin] = expression()
                        expect(")")
                        if tokens[position] == ",":
                            position += 1
                    expect(")")
                    expect(";")
                    module["instances"].append((master, instance, pins))
            position += 1
            modules[module["name"]] = module
    return modules


def bits(expression, module):
    """Bit names of an expression, most significant first."""
    kind = expression[0]
    if kind == "open":
        return []
    if kind == "const":
        return [f"const{value}" for value in expression[1]]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(part, module)]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        high, low = expression[2], expression[3]
        step = -1 if high >= low else 1
        return [f"{expression[1]}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    if name in module["vectors"]:
        high, low = module["vectors"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def port_bits(module, port):
    return bits(("name", port), module)


class Design:
    """The netlist flattened: leaf instances and the nets between their pins."""

    def __init__(self, modules, cells, top):
        self.cells = cells
        self.parent = {}
        self.instances = {}
        self.macros = set()
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.top = modules[top]
        self.flatten(modules, self.top, "", {})
        self.loads = {}
        self.drivers = {}
        for path, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = self.find(net)
                direction = cell["pins"].get(pin) if cell else None
                if direction == "output":
                    self.drivers.setdefault(net, []).append((path, pin))
                else:
                    self.loads.setdefault(net, []).append((path, pin))
        self.ports = {}
        for port in self.top["ports"]:
            for bit in port_bits(self.top, port):
                net = self.find(bit)
                self.ports[bit] = net
                if self.top["directions"][port] == "input":
                    self.drivers.setdefault(net, []).append(("", bit))
                else:
                    self.loads.setdefault(net, []).append(("", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, modules, module, prefix, outside):
        def local(bit):
            if bit.startswith("const"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module["assigns"]:
            left_bits, right_bits = bits(left, module), bits(right, module)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module['name']}: assignment of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(local(a), local(b))
        for master, instance, pins in module["instances"]:
            path = prefix + instance
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, expression in pins.items():
                    if pin not in child["directions"]:
                        raise NetlistError(f"{path}: {master} has no port {pin}")
                    connected = [local(b) for b in bits(expression, module)]
                    if not connected:
                        continue
                    names = port_bits(child, pin)
                    if len(names) != len(connected):
                        raise NetlistError(f"{path}.{pin}: {len(connected)} bits for a port of {len(names)}")
                    for name, net in zip(names, connected):
                        inner[name] = net
                self.flatten(modules, child, path + "/", inner)
                continue
            connections = {}
            for pin, expression in pins.items():
                connected = [local(b) for b in bits(expression, module)]
                if len(connected) == 1:
                    connections[pin] = connected[0]
                elif len(connected) > 1:
                    for index, net in enumerate(reversed(connected)):
                        connections[f"{pin}[{index}]"] = net
            if master not in self.cells:
                self.macros.add(master)
            self.instances[path] = (master, connections)

    def kind(self, path):
        master = self.instances[path][0]
        return self.cells[master]["kind"] if master in self.cells else "macro"

    def output(self, path, pin):
        return self.find(self.instances[path][1].get(pin, f"open:{path}/{pin}"))

    def net(self, path, pin):
        connected = self.instances[path][1].get(pin)
        return self.find(connected) if connected else None


def reaches_port(design, net, port, limit=64):
    """Whether a net is driven from a port through buffers alone."""
    for _ in range(limit):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return False
        path, pin = drivers[0]
        if path == "":
            return pin == port
        follow = design.cells.get(design.instances[path][0], {}).get("follow")
        if not follow or follow[2]:
            return False
        net = design.net(path, follow[0])
        if net is None:
            return False
    return False


def next_element(design, net, scan_out_bits):
    """Follow a chain net through buffers, inverters and latches to the next scan input or scan port."""
    found = []
    latches = []
    frontier = [(net, 0, [])]
    seen = set()
    while frontier:
        net, inverted, passed = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for path, pin in design.loads.get(net, []):
            if path == "":
                if pin in scan_out_bits:
                    found.append(("port", pin, inverted, passed))
                continue
            kind = design.kind(path)
            cell = design.cells.get(design.instances[path][0])
            if kind == "scan_flop" and pin == "SI":
                found.append(("flop", path, inverted, passed))
            elif kind == "latch" and pin == "D":
                frontier.append((design.output(path, "Q"), inverted, passed + [path]))
            elif kind == "logic" and cell["follow"] and cell["follow"][0] == pin:
                frontier.append((design.output(path, cell["follow"][1]), inverted ^ cell["follow"][2], passed))
    return found


def trace(design, chains, scan_in, scan_out, scan_enable):
    scan_out_bits = {f"{scan_out}[{chain}]" for chain in range(chains)}
    results = []
    on_chain = {}
    for chain in range(chains):
        port = f"{scan_in}[{chain}]"
        if port not in design.ports:
            raise NetlistError(f"no port {port}")
        net = design.ports[port]
        flops, latches, inverters, problem = [], [], 0, None
        while True:
            found = next_element(design, net, scan_out_bits)
            if len(found) != 1:
                where = flops[-1] if flops else port
                if not found:
                    problem = f"the chain ends after {where} at no scan input and no scan_out port"
                else:
                    problem = f"the chain forks after {where} to {', '.join(f[1] for f in found[:4])}"
                break
            kind, target, inverted, passed = found[0]
            latches += passed
            inverters += inverted
            if kind == "port":
                if target != f"{scan_out}[{chain}]":
                    problem = f"the chain leaves at {target}"
                break
            if target in on_chain:
                problem = f"{target} is reached twice"
                break
            on_chain[target] = chain
            flops.append(target)
            if not reaches_port(design, design.net(target, "SE"), scan_enable):
                problem = f"{target} has SE from no {scan_enable} port"
            net = design.output(target, "QN")
        parity = (len(flops) + inverters) % 2
        results.append({"chain": chain, "flops": len(flops), "latches": latches, "inverters": inverters,
                        "inverting": parity, "problem": problem, "first": flops[:1], "last": flops[-1:],
                        "members": flops})
    return results, on_chain


def sequential_census(design, on_chain, latches_on_chains, scan_enable):
    """Every flop, latch and gate that no chain passes, with the reason."""
    off_chain = []
    gates = {}
    for path, (master, pins) in sorted(design.instances.items()):
        kind = design.kind(path)
        if kind == "gate":
            gates[master] = gates.get(master, 0) + 1
            if not reaches_port(design, design.net(path, "SE"), scan_enable):
                off_chain.append((path, master, "a clock gate whose test enable is not on scan_en, "
                                  "so it can stop the shift clock"))
            continue
        if kind == "scan_flop" and path not in on_chain:
            si = design.net(path, "SI")
            if si is None:
                reason = "scan input unconnected"
            elif si.startswith("const"):
                reason = "scan input tied"
            elif not reaches_port(design, design.net(path, "SE"), scan_enable):
                reason = "scan enable not driven from scan_en"
            else:
                reason = "scan input driven from no chain"
            off_chain.append((path, master, reason))
        elif kind == "flop":
            off_chain.append((path, master, "a flop with no scan input, not swapped to a scan flop"))
        elif kind == "latch" and path not in latches_on_chains:
            off_chain.append((path, master, "a latch that no chain passes"))
    return off_chain, gates


# Netlist copy for the simulator
# Some instances share their name with a net, which the simulator refuses, so
# the copy renames those instances.
def write_simulation_copy(paths, modules, target):
    header = re.compile(r"^(\s*)(\\?\S+)(\s+)(\\\S+ |\w+)(\s*\()")
    renamed = 0
    with open(target, "w") as out:
        for path in paths:
            clashes = set()
            with open(path) as handle:
                for line in handle:
                    start = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
                    if start:
                        module = modules[name_of(start.group(1))]
                        clashes = {name for _, name, _ in module["instances"]} & module["wires"]
                    elif clashes:
                        found = header.match(line)
                        if found and name_of(found.group(4).strip()) in clashes:
                            name = found.group(4).strip()
                            name = f"\\{name[1:]}_instance " if name.startswith("\\") else f"{name}_instance"
                            line = found.group(1) + found.group(2) + found.group(3) + name + found.group(5) + line[found.end():]
                            renamed += 1
                    out.write(line)
    return renamed


# Harness for the shift bench
def write_harness(design, path, chains, flop_bound, clocks, held_high, scan_in, scan_out):
    top = design.top
    lines = ["// Device under test for the scan shift bench",
             "// Generated by checks/scan_chains.py from the netlist; not to be edited.", "",
             f"localparam int CHAINS = {chains};",
             f"localparam int BOUND = {flop_bound};", "",
             "logic scan_clock = 1'b0;",
             "logic [CHAINS-1:0] scan_in_bits = '0;",
             "wire  [CHAINS-1:0] scan_out_bits;", "",
             f"{top['name']} dut ("]
    connections = []
    for port in top["ports"]:
        direction = top["directions"][port]
        if port == scan_in:
            value = "scan_in_bits"
        elif port == scan_out:
            value = "scan_out_bits"
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "scan_clock"
        elif port in held_high:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(path, level, netlist, results, off_chain, gates, lockups):
    title = f"Sequential cells outside the scan chains of ``{level}``"
    lines = [title, "=" * len(title), "",
             f".. Generated by checks/scan_chains.py from {netlist}; not to be edited.", "",
             "Every chain, as traced in the routed netlist:", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Chain", "     - Scan flops", "     - Lockup latches", "     - Inverting"]
    for result in results:
        lines += [f"   * - {result['chain']}", f"     - {result['flops']}",
                  f"     - {len(result['latches'])}", f"     - {'yes' if result['inverting'] else 'no'}"]
    lines += ["", "Flops, latches and clock gates that no chain passes or that could stop the shift:", ""]
    if off_chain:
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Instance", "     - Cell", "     - Reason"]
        for instance, master, reason in off_chain:
            lines += [f"   * - ``{instance}``", f"     - ``{master}``", f"     - {reason}"]
    else:
        lines.append("None. Every flop is a scan flop on a chain, and every clock gate has its test "
                     "enable on ``scan_en``.")
    lines += ["", "The clock gates below hold their enable in a latch, which is not scanned. In shift "
              "their test enable (``SE``) keeps them open:", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Cell", "     - Count"]
    for master, count in sorted(gates.items()):
        lines += [f"   * - ``{master}``", f"     - {count}"]
    lines += ["", f"The {lockups} lockup latches sit on the chains themselves, between clock "
              "segments and ahead of each scan output, and hold no state of the design.", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", default="")
    parser.add_argument("--held-high", default="scan_en scan_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--table")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        for path in args.netlists:
            if not Path(path).is_file():
                raise NetlistError(f"no netlist {path}")
        cells = read_cells(args.cells)
        modules = parse_modules(args.netlists)
        design = Design(modules, cells, args.top)
        kinds = {}
        for path in design.instances:
            kinds[design.kind(path)] = kinds.get(design.kind(path), 0) + 1
        print(f"scan: {args.top} flattened to {len(design.instances)} instances: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        width = len(port_bits(design.top, args.scan_in))
        if width == 0 or args.scan_in not in design.top["directions"]:
            raise NetlistError(f"{args.top} has no port {args.scan_in}")
        results, on_chain = trace(design, width, args.scan_in, args.scan_out, args.scan_enable)
        for result in results:
            state = result["problem"] or "complete"
            print(f"scan: chain {result['chain']} traced: {result['flops']} scan flops, "
                  f"{len(result['latches'])} lockup latches, {result['inverters']} inverters, "
                  f"{'inverting' if result['inverting'] else 'not inverting'}; {state}")
            levels = {}
            for member in result["members"]:
                block = member.split("/")[0] if "/" in member else args.top
                levels[block] = levels.get(block, 0) + 1
            if len(levels) > 1:
                print("scan:   " + ", ".join(f"{block} {count}" for block, count in levels.items()))
        lockups = {latch for result in results for latch in result["latches"]}
        off_chain, gates = sequential_census(design, on_chain, lockups, args.scan_enable)
        scan_flops = sum(1 for path in design.instances if design.kind(path) == "scan_flop")
        flops = scan_flops + sum(1 for path in design.instances if design.kind(path) == "flop")
        print(f"scan: {flops} flops, {scan_flops} of them scan flops, {len(on_chain)} on chains, "
              f"{len(off_chain)} flops or latches off the chains, {sum(gates.values())} clock gates")
        for instance, master, reason in off_chain[:20]:
            print(f"scan:   off the chains: {instance} ({master}): {reason}")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        summary = {"top": args.top, "netlists": args.netlists, "flops": flops, "scan_flops": scan_flops,
                   "on_chains": len(on_chain), "off_chain": off_chain, "gates": gates,
                   "chains": [{k: v for k, v in r.items() if k != "members"} for r in results]}
        (out / "chains.json").write_text(json.dumps(summary, indent=1))
        renamed = write_simulation_copy(args.netlists, modules, out / "netlist.v")
        print(f"scan: netlist copy for the simulator in {out / 'netlist.v'}, {renamed} instances renamed "
              "that shared a net's name")
        clocks = args.clocks.split()
        for clock in clocks:
            if clock not in design.top["directions"]:
                raise NetlistError(f"{args.top} has no clock port {clock}")
        write_harness(design, out / "scan_dut.svh", width, flops + len(lockups) + 16, clocks,
                      args.held_high.split(), args.scan_in, args.scan_out)
        if args.table:
            write_table(args.table, args.top, " ".join(args.netlists), results, off_chain, gates, len(lockups))
            print(f"scan: table of the sequential cells off the chains written to {args.table}")
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan: FAIL netlist: {error!r}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

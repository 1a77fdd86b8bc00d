#!/usr/bin/env python3
"""Fan-in cones that a functional change brings into a routed database.

Synthesis restructures logic that the patch did not touch, so endpoints are
compared by function, not by structure. Each register input, clock gate
enable, macro input and output port is simulated in both netlists on the same
random values at its leaves (registers, ports, macro outputs and constants),
and an endpoint whose responses differ has changed. The equivalence check of
the final netlist is the proof; this only chooses what to rebuild. The cones of
changed and new endpoints are written as a Tcl file of cells and connections,
with the leaves named by what drives them, for the layout script to rebuild.
"""

import argparse
import gzip
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
TRANSPARENT = re.compile(r"^(BUF|HB)")


def read_directions(lef_files):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(liberty_files):
    """Boolean function of each output pin, as a Python expression over its inputs."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text == "0":
                        expression = "0"
                    elif text == "1":
                        expression = "MASK"
                    else:
                        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def base_name(name):
    """Register name without the cell kind that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}        # name -> (master, {pin: [nets]})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}       # net -> (cell, pin) or ("@port", name) or ("@const", value)
        self.loads = {}        # net -> [(cell, pin)]
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"{path}: no LEF for {master} ({name})")
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                    direction = directions[master].get(key[1], directions[master].get(pin))
                    if direction is None:
                        raise SystemExit(f"{path}: {master} has no pin {key[1]}")
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise SystemExit(f"{path}: net {net} has two drivers")
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for port in self.inputs:
            self.driver[port] = ("@port", port)

    def rename(self, names):
        self.cells = {names.get(cell, cell): value for cell, value in self.cells.items()}
        self.driver = {net: (names.get(cell, cell), pin) for net, (cell, pin) in self.driver.items()}
        self.loads = {net: [(names.get(cell, cell), pin) for cell, pin in loads] for net, loads in self.loads.items()}

    def declare(self, kind, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            names = [rest.strip()]
        (self.inputs if kind == "input" else self.outputs).update(names)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connections):
            pins[pin] = [self.constant(net_name(bit)) for bit in split_bits(value)]
        self.cells[name] = (master, pins)

    def constant(self, net):
        if net in ("1'b0", "1'h0"):
            return "@const0"
        if net in ("1'b1", "1'h1"):
            return "@const1"
        return net


class Forms:
    """Response of each net to the same random values at the leaves."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def leaf_value(self, leaf):
        if leaf == "@const0":
            return 0
        if leaf == "@const1":
            return MASK
        return random.Random(leaf).getrandbits(PATTERNS)

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("@const"):
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            return "@undriven"
        cell, pin = driver
        if cell == "@port":
            return f"port:{pin}"
        master = netlist.cells[cell][0]
        if TIE.match(master):
            return "@const1" if "HI" in master else "@const0"
        if SEQUENTIAL.match(master) or master.startswith(("fakeram", "swd_tile")):
            return f"out:{base_name(cell)}:{pin}"
        return None

    def form(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            cell, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = [(pin, nets[0]) for pin, nets in sorted(pins.items())
                      if self.netlist.driver.get(nets[0]) != (cell, pin)]
            pending = [input_net for _, input_net in inputs if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            expression = self.functions.get(master, {}).get(out_pin)
            if expression is None:
                raise SystemExit(f"no function for {master}/{out_pin}")
            values = {pin: self.memo[n] for pin, n in inputs}
            values["MASK"] = MASK
            self.memo[current] = eval(expression, {"__builtins__": {}}, values) & MASK
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    """Endpoint pins: inputs of registers, clock gates, macros and tiles, and output ports."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master) or master.startswith(("fakeram", "swd_tile")):
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                    if netlist.driver.get(net) != key:
                        points[key] = net
    for port in netlist.outputs:
        points[("@port", port)] = port
    return points


def cone(netlist, forms, nets):
    """Combinational cells in the fan-in of the nets, down to the leaves."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if forms.leaf(net) is not None:
            continue
        cell, _ = netlist.driver[net]
        cells.add(cell)
        for pin, input_nets in netlist.cells[cell][1].items():
            if netlist.driver.get(input_nets[0]) != (cell, pin):
                stack.extend(input_nets)
    return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="instance prefix of a module that the patch changes")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    old_forms = Forms(released, functions)
    new_forms = Forms(patched, functions)

    # Registers pair by name without the kind suffix, which a changed RTL
    # statement may change; the database keeps the released names.
    released_by_base = {base_name(cell): cell for cell in released.cells}
    renamed = {}
    for cell in list(patched.cells):
        old = released_by_base.get(base_name(cell))
        if old is not None and old != cell:
            renamed[cell] = old
    if renamed:
        patched.rename(renamed)
    old_points = endpoints(released)
    new_points = endpoints(patched)

    removed = sorted(set(old_points) - set(new_points))
    if removed:
        raise SystemExit(f"endpoints removed by the patch are not handled: {removed[:5]}")
    new_cells = {cell for cell, _ in set(new_points) - set(old_points)}
    for cell in new_cells:
        master = patched.cells[cell][0]
        if not re.match(r"^DFFHQNx\d+_ASAP7", master):
            raise SystemExit(f"new sequential cell {cell} ({master}) is not a plain flop")

    # Outside the patched modules the RTL is the released one, so a changed
    # function there means that the netlists do not pair up.
    changed = []
    for key in sorted(new_points):
        cell, pin = key
        if cell in new_cells:
            continue
        if old_forms.form(old_points[key]) != new_forms.form(new_points[key]):
            if not any(cell.startswith(prefix) for prefix in args.scope):
                raise SystemExit(f"endpoint {cell}/{pin} outside {' '.join(args.scope)} has changed")
            if cell == "@port" or not SEQUENTIAL.match(patched.cells[cell][0]):
                raise SystemExit(f"changed endpoint {cell}/{pin} is a port or macro pin, which the ECO does not handle")
            if pin == "CLK":
                raise SystemExit(f"changed clock of {cell}, which the ECO does not handle")
            changed.append(key)

    # Cones of the changed and new endpoints, with the new flops' clocks left out
    roots = [new_points[key] for key in changed]
    for cell in sorted(new_cells):
        for pin, nets in patched.cells[cell][1].items():
            if pin not in ("CLK", "QN"):
                roots.extend(nets)
    logic = cone(patched, new_forms, roots)

    # Leaves in the released database, named by their driver
    def reference(net):
        if net.startswith("@const"):
            return net
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        cell, pin = driver
        if cell == "@port":
            return f"@port:{pin}"
        if cell in new_cells or cell in logic:
            return "eco:" + net
        master = patched.cells[cell][0]
        if TIE.match(master):
            return "@const1" if "HI" in master else "@const0"
        if cell not in released.cells:
            raise SystemExit(f"leaf {cell} is not in the released netlist")
        return f"@pin:{cell}:{pin}"

    # A new flop's clock is that of a released flop on the same clock net
    def clock_of(cell):
        net = patched.cells[cell][1]["CLK"][0]
        siblings = [load for load, pin in patched.loads.get(net, [])
                    if pin == "CLK" and load not in new_cells and load in released.cells
                    and re.match(r"^(DFF|SDF)", patched.cells[load][0])]
        if not siblings:
            raise SystemExit(f"no released flop shares the clock of {cell}")

        def shared(other):
            length = 0
            for a, b in zip(cell, other):
                if a != b:
                    break
                length += 1
            return length
        siblings.sort(key=lambda other: (-shared(other), other))
        return f"@clock:{siblings[0]}"

    with open(args.output, "w") as out:
        out.write("# Generated by flow/eco/netlist_cones.py from the released and the patched netlist\n")
        out.write("set eco_logic {\n")
        for cell in sorted(logic):
            master, pins = patched.cells[cell]
            connections = " ".join(f"{pin} {tcl_word(reference(nets[0]))}" for pin, nets in sorted(pins.items()))
            out.write(f"    {{{tcl_word(cell)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for cell in sorted(new_cells):
            master, pins = patched.cells[cell]
            connections = []
            for pin, nets in sorted(pins.items()):
                if pin == "CLK":
                    connections.append(f"CLK {tcl_word(clock_of(cell))}")
                elif pin == "QN":
                    connections.append(f"QN {tcl_word('eco:' + nets[0])}")
                else:
                    connections.append(f"{pin} {tcl_word(reference(nets[0]))}")
            out.write(f"    {{{tcl_word(cell)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for cell, pin in changed:
            out.write(f"    {{{tcl_word(cell)} {pin} {tcl_word(reference(new_points[(cell, pin)]))}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"released netlist  {args.released}: {len(released.cells)} cells\n")
        report.write(f"patched netlist   {args.patched}: {len(patched.cells)} cells\n")
        report.write(f"changed endpoints {len(changed)}\n")
        for cell, pin in changed:
            report.write(f"    {cell}/{pin}\n")
        report.write(f"new flops         {len(new_cells)}\n")
        for cell in sorted(new_cells):
            report.write(f"    {cell} ({patched.cells[cell][0]})\n")
        report.write(f"cone cells        {len(logic)}\n")

    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist for the scan shift testbench."""
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:#=]")
PASS_CELL = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_[RLS]L?$")
INVERT_CELL = re.compile(r"^INV\w*_ASAP7_75t_[RLS]L?$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_[RLS]L?$")
LATCH_CELL = re.compile(r"^D[HL]L\w*_ASAP7_75t_[RLS]L?$")


class NetlistError(Exception):
    pass


def read_module(path, name):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b", text)
    if not match:
        raise NetlistError(f"{path}: no module {name}")
    end = re.search(r"\bendmodule\b", text[match.end():])
    if not end:
        raise NetlistError(f"{path}: module {name} has no endmodule")
    body = text[match.end():match.end() + end.start()]
    tokens = TOKEN.findall(body)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"{path}: text after the last statement of {name}")
    return statements[1:], statements[0]


class Module:
    def __init__(self, path, name):
        self.name = name
        statements, header = read_module(path, name)
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.loads = {}
        for statement in statements:
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declare(statement)
            elif keyword == "assign":
                raise NetlistError(f"{name}: assign statements are not traced ({' '.join(statement[:6])})")
            else:
                self.instance(statement)
        for port in header[1:]:
            if port not in (",", "(", ")") and port not in self.directions:
                raise NetlistError(f"{name}: port {port} has no direction")

    def declare(self, statement):
        keyword = statement[0]
        position = 1
        msb = lsb = None
        if position < len(statement) and statement[position] == "[":
            msb, lsb = int(statement[position + 1]), int(statement[position + 3])
            if statement[position + 2] != ":" or statement[position + 4] != "]":
                raise NetlistError(f"{self.name}: cannot read {' '.join(statement)}")
            position += 5
        for name in statement[position:]:
            if name == ",":
                continue
            self.widths[name] = (msb, lsb)
            if keyword in ("input", "output", "inout"):
                self.directions[name] = keyword

    def bits(self, name):
        if name not in self.widths:
            raise NetlistError(f"{self.name}: {name} is not declared")
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, tokens):
        """Bits of a connection, most significant first, with None for a constant."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
            elif "'" in token:
                width = int(token.split("'")[0])
                bits.extend([None] * width)
                position += 1
            elif position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == "]":
                    bits.append(f"{token}[{tokens[position + 2]}]")
                    position += 4
                elif tokens[position + 3] == ":" and tokens[position + 5] == "]":
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    raise NetlistError(f"{self.name}: cannot read {' '.join(tokens)}")
            elif token[0].isalpha() or token[0] in "_\\":
                bits.extend(self.bits(token))
                position += 1
            else:
                raise NetlistError(f"{self.name}: cannot read {' '.join(tokens)}")
        return bits

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        if name == "#":
            raise NetlistError(f"{self.name}: parameters on instance of {cell} are not traced")
        if statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"{self.name}: cannot read instance {name}")
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"{self.name}: instance {name} has a connection by order")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(body[position + 3:end])
            pins[pin] = bits
            for index, net in enumerate(bits):
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin, len(bits) - 1 - index))
            position = end + 1
        if name in self.instances:
            raise NetlistError(f"{self.name}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def pin_net(self, instance, pin, index=0):
        cell, pins = self.instances[instance]
        if pin not in pins:
            raise NetlistError(f"{self.name}: {instance} ({cell}) has no {pin} connection")
        bits = pins[pin]
        net = bits[len(bits) - 1 - index]
        if net is None:
            raise NetlistError(f"{self.name}: {instance}.{pin}[{index}] is tied to a constant")
        return net


def next_stage(module, net, macros):
    """From a net, the one scan stage it feeds through buffers and inverters."""
    ports_out = set(module.bits("scan_out"))
    found = []
    visited = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in ports_out:
            found.append(("port", current, inversions))
        for instance, pin, index in module.loads.get(current, []):
            cell = module.instances[instance][0]
            if (PASS_CELL.match(cell) or INVERT_CELL.match(cell)) and pin == "A":
                step = 1 if INVERT_CELL.match(cell) else 0
                pending.append((module.pin_net(instance, "Y"), inversions + step))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif LATCH_CELL.match(cell) and pin == "D":
                found.append(("latch", instance, inversions))
            elif cell in macros and pin == "scan_in":
                found.append(("macro", (instance, index), inversions))
    if len(found) != 1:
        names = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
        raise NetlistError(f"{module.name}: net {net} reaches {names}, where one scan stage was expected")
    return found[0]


def trace(module, chain, macros):
    port_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = latches = inversions = own_flops = 0
    segments = []
    seen = set()
    limit = len(module.instances) + 1
    while True:
        kind, where, path_inversions = next_stage(module, net, macros)
        inversions += path_inversions
        if kind == "port":
            if where != port_out:
                raise NetlistError(f"{module.name}: chain {chain} ends at {where} after {flops} flops")
            break
        if str(where) in seen or len(seen) > limit:
            raise NetlistError(f"{module.name}: chain {chain} loops back at {where}")
        seen.add(str(where))
        if kind == "flop":
            flops += 1
            own_flops += 1
            inversions += 1
            net = module.pin_net(where, "QN")
        elif kind == "latch":
            latches += 1
            net = module.pin_net(where, "Q")
        else:
            instance, index = where
            cell = module.instances[instance][0]
            inner = macros[cell].get(str(index))
            if inner is None:
                raise NetlistError(f"{module.name}: {cell} has no traced chain {index}")
            flops += inner["flops"]
            latches += inner["latches"]
            inversions += inner["inversions"]
            segments.append(f"{instance}[{index}]")
            net = module.pin_net(instance, "scan_out", index)
    return {"flops": flops, "latches": latches, "inversions": inversions,
            "inverted": inversions % 2, "own_flops": own_flops,
            "macros": segments}


def read_report(path):
    """Flop and latch counts of each chain in the layout's chain report."""
    counts = {}
    layout = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "longest":
            # the top's balance line closes its table
            break
        if words[0] == "chain":
            # The top's report ends with a table of its own chains numbered
            # from 0 again, whose counts its first table already holds.
            if counts and layout is not None:
                break
            layout = "route" if "route" in words else "plain"
            continue
        if layout == "route":
            match = re.match(r"^\s*(\d+)\s+.*?\s(\d+)\s+(\d+)\s*$", line)
            if not match:
                raise NetlistError(f"{path}: cannot read '{line.rstrip()}'")
            chain, flops, latches = (int(group) for group in match.groups())
            counts[chain] = (flops, latches)
        elif layout == "plain":
            match = re.match(r"^\s*(\d+)\s+(\d+)\s+[\d.]+\s", line)
            if not match:
                raise NetlistError(f"{path}: cannot read '{line.rstrip()}'")
            counts[int(match.group(1))] = (int(match.group(2)), None)
        else:
            raise NetlistError(f"{path}: '{line.rstrip()}' comes before a chain header")
    if not counts or sorted(counts) != list(range(len(counts))):
        raise NetlistError(f"{path}: chains {sorted(counts)} are not numbered 0 upward")
    return counts


def write_include(path, name, traced, report):
    chains = len(traced)

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"// Written by tests/scan/trace_chains.py from the {name} netlist and its chain report",
        f"localparam string LEVEL = \"{name}\";",
        f"localparam int CHAINS = {chains};",
        f"localparam int REPORT_FLOPS [CHAINS] = {array(report[k][0] for k in range(chains))};",
        f"localparam int REPORT_LATCHES [CHAINS] = {array(-1 if report[k][1] is None else report[k][1] for k in range(chains))};",
        f"localparam int TRACED_FLOPS [CHAINS] = {array(traced[k]['flops'] for k in range(chains))};",
        f"localparam int TRACED_LATCHES [CHAINS] = {array(traced[k]['latches'] for k in range(chains))};",
        f"localparam bit TRACED_INVERTED [CHAINS] = {array(traced[k]['inverted'] for k in range(chains))};",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--report", required=True, help="the layout's scan_chains.rpt")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=JSON",
                        help="chains of a hard macro, as this script wrote them for its own netlist")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--json", required=True, help="chain summary to write")
    options = parser.parse_args()

    try:
        macros = {}
        for entry in options.macro:
            cell, path = entry.split("=", 1)
            macros[cell] = json.load(open(path))["chains"]
        module = Module(options.netlist, options.module)
        report = read_report(options.report)
        ports = len(module.bits("scan_in"))
        if len(module.bits("scan_out")) != ports or len(report) != ports:
            raise NetlistError(f"{ports} scan_in bits, {len(module.bits('scan_out'))} scan_out bits and "
                               f"{len(report)} chains in the report do not agree")
        traced = [trace(module, chain, macros) for chain in range(ports)]
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"trace_chains: {error}")

    # Every scan flop of this level must sit on exactly one chain. Spare flops
    # (spare_*) have their clock and scan pins tied and stay off the chains.
    spare_flops = sum(1 for name, (cell, _) in module.instances.items()
                      if SCAN_FLOP.match(cell) and name.startswith("spare_"))
    own_flops = sum(1 for name, (cell, _) in module.instances.items()
                    if SCAN_FLOP.match(cell) and not name.startswith("spare_"))
    on_chains = sum(chain["own_flops"] for chain in traced)
    if spare_flops:
        print(f"{options.module}: {spare_flops} spare flops off the chains")
    for chain, result in enumerate(traced):
        print(f"{options.module} chain {chain}: {result['flops']} flops, {result['latches']} latches, "
              f"{result['inversions']} inversions, report {report[chain][0]} flops")
    if on_chains != own_flops:
        sys.exit(f"trace_chains: {on_chains} of the {own_flops} scan flops of {options.module} are on the chains")

    summary = {"module": options.module, "netlist": options.netlist,
               "chains": {str(chain): result for chain, result in enumerate(traced)}}
    json.dump(summary, open(options.json, "w"), indent=1)
    write_include(options.include, options.module, traced, report)


if __name__ == "__main__":
    main()

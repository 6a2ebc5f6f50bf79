#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist from scan_in to scan_out and counts their stages."""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
NEGATIVE_EDGE_FLOP = re.compile(r"^SDFL")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")

# Spare flops stand off every chain until a fix uses one (specification, Spare groups).
SPARE_PREFIX = "spare_"

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


class TraceError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise TraceError(f"unexpected character {match.group()!r} in the netlist")
        tokens.append(match.group())
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits.rjust(width, "0")[-width:]
    elif base == "h" and not re.search(r"[xXzZ?]", digits):
        bits = format(int(digits, 16), f"0{width}b")[-width:]
    elif base == "d" and digits.isdigit():
        bits = format(int(digits), f"0{width}b")[-width:]
    else:
        bits = "x" * width
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits_of(port)]

    def root(self, bit):
        while self.aliases.get(bit, bit) != bit:
            bit = self.aliases[bit]
        return bit

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.aliases[second] = first


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("the netlist ends inside a statement")
        if expected is not None and token != expected:
            raise TraceError(f"expected {expected!r} but found {token!r}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if re.match(r"\d*'", token):
            return constant_bits(self.take())
        name = self.take()
        if self.peek() != "[":
            return module.bits_of(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise TraceError(f"module {module.name} has parameters, which a final netlist should not")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                if self.peek() in ("wire", "logic", "reg"):
                    self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"assign of unequal widths in module {module.name}")
                for first, second in zip(left, right):
                    module.join(first, second)
            elif token in ("reg", "parameter", "localparam", "specify", "initial", "always"):
                raise TraceError(f"module {module.name} holds '{token}', which a netlist should not")
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise TraceError(f"instance {name} in {module.name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            parser = Parser(tokenize(handle.read()))
        while parser.peek() is not None:
            token = parser.take()
            if token in ("module", "macromodule"):
                module = parser.module()
                modules[module.name] = module
            elif token == "`timescale":
                parser.take()
            else:
                raise TraceError(f"{path}: unexpected {token!r} outside a module")
    return modules


def pretty(name):
    return name.lstrip("\\")


def stage_name(stage):
    return stage[1] if stage[0] != "partition" else f"{stage[1]} {stage[3]}"


class Tracer:
    def __init__(self, modules, scan_in, scan_out, scan_enable):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.loads = {}
        self.drivers = {}
        self.segments = {}
        self.spares_off_chain = 0

    def drivers_of(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for name, (cell, pins) in module.instances.items():
                for bit in pins.get("Y", []):
                    drivers[module.root(bit)] = name
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    # Whether a net comes from the scan enable port through buffers and inverters
    def from_scan_enable(self, module, net):
        if self.scan_enable not in module.directions:
            return False
        port_nets = {module.root(bit) for bit in module.bits_of(self.scan_enable)}
        drivers = self.drivers_of(module)
        net = module.root(net)
        for _ in range(64):
            if net in port_nets:
                return True
            name = drivers.get(net)
            if name is None:
                return False
            cell, pins = module.instances[name]
            if not (BUFFER.match(cell) or INVERTER.match(cell)) or not pins.get("A"):
                return False
            net = module.root(pins["A"][0])
        return False

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for name, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        loads.setdefault(module.root(bit), []).append((name, pin, index))
            outputs = {}
            for bit in module.port_bits("output"):
                outputs.setdefault(module.root(bit), []).append(bit)
            self.loads[module.name] = (loads, outputs)
        return self.loads[module.name]

    def sub_port_bit(self, cell, pin, index):
        sub = self.modules[cell]
        return sub.bits_of(pin)[index]

    # Every stage a net reaches through buffers and inverters, with the inversions on the way
    def next_stages(self, module, net):
        loads, outputs = self.loads_of(module)
        found = []
        pending = [(module.root(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in outputs.get(net, []):
                if port.split("[")[0] == self.scan_out:
                    found.append(("port", port, inversions))
            for name, pin, index in loads.get(net, []):
                cell, pins = module.instances[name]
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    for output in pins.get("Y", []):
                        pending.append((module.root(output), inversions + bool(INVERTER.match(cell))))
                elif pin in ("A", "B") and AND_GATE.match(cell) and \
                        self.from_scan_enable(module, pins.get("B" if pin == "A" else "A", [""])[0]):
                    # The gate that holds a tile's chain input at 0 outside shift
                    for output in pins.get("Y", []):
                        pending.append((module.root(output), inversions))
                elif pin == "SI" and (SCAN_FLOP.match(cell) or NEGATIVE_EDGE_FLOP.match(cell)):
                    found.append(("flop", name, inversions))
                elif pin == "D" and LATCH.match(cell):
                    found.append(("latch", name, inversions))
                elif cell in self.modules and pin == self.scan_in:
                    found.append(("partition", (name, self.sub_port_bit(cell, pin, index)), inversions))
        return found

    def follow(self, module, start):
        """The chain from one input port bit of a module to the scan output it reaches."""
        key = (module.name, start)
        if key in self.segments:
            return self.segments[key]
        stages = []
        flops = latches = inversions = 0
        visited = set()
        net = start
        where = f"{module.name}/{pretty(start)}"
        while True:
            found = self.next_stages(module, net)
            if not found:
                last = stage_name(stages[-1]) if stages else pretty(start)
                raise TraceError(f"{where}: broken after {len(stages)} stages, because {last} reaches no "
                                 f"SI pin, lockup latch or {self.scan_out} port")
            if len(found) > 1:
                names = ", ".join(pretty(str(item[1])) for item in found)
                raise TraceError(f"{where}: stage {len(stages)} fans out to {len(found)} scan stages ({names})")
            kind, item, through = found[0]
            inversions += through
            if kind == "port":
                result = {"end": item, "stages": stages, "flops": flops, "latches": latches,
                          "inversions": inversions}
                self.segments[key] = result
                return result
            if item in visited:
                raise TraceError(f"{where}: the chain loops back to {pretty(str(item))}")
            visited.add(item)
            if kind == "flop":
                cell, pins = module.instances[item]
                if NEGATIVE_EDGE_FLOP.match(cell):
                    raise TraceError(f"{where}: {pretty(item)} is a negative-edge flop ({cell}), "
                                     "which the cycle count does not model")
                flops += 1
                inversions += 1
                stages.append(["flop", pretty(item)])
                net = self.output_net(where, item, pins, "QN")
            elif kind == "latch":
                cell, pins = module.instances[item]
                latches += 1
                stages.append(["latch", pretty(item)])
                net = self.output_net(where, item, pins, "Q")
            else:
                name, port = item
                cell, pins = module.instances[name]
                inner = self.follow(self.modules[cell], port)
                flops += inner["flops"]
                latches += inner["latches"]
                inversions += inner["inversions"]
                stages.append(["partition", pretty(name), pretty(port), pretty(inner["end"])])
                net = self.outer_net(module, name, inner["end"])

    @staticmethod
    def output_net(where, name, pins, pin):
        if not pins.get(pin):
            raise TraceError(f"{where}: {pretty(name)} has nothing on its {pin} pin")
        return pins[pin][0]

    def outer_net(self, module, name, port_bit):
        cell, pins = module.instances[name]
        port = port_bit.split("[")[0]
        bits = self.modules[cell].bits_of(port)
        connected = pins.get(port, [])
        if len(connected) != len(bits):
            raise TraceError(f"{module.name}/{pretty(name)}: port {port} has {len(connected)} of "
                             f"{len(bits)} bits connected")
        return connected[bits.index(port_bit)]

    def check_coverage(self, module, chains):
        """Every scan flop of the module, and every chain of its partitions, is on some chain."""
        on_chain = set()
        entries = set()
        for chain in chains:
            for stage in chain["stages"]:
                if stage[0] == "partition":
                    entries.add((stage[1], stage[2]))
                else:
                    on_chain.add(stage[1])
        problems = []
        for name, (cell, pins) in module.instances.items():
            if (SCAN_FLOP.match(cell) or NEGATIVE_EDGE_FLOP.match(cell)) and pretty(name) not in on_chain:
                if pretty(name).startswith(SPARE_PREFIX):
                    self.spares_off_chain += 1
                    continue
                problems.append(f"scan flop {pretty(name)} is on no chain")
            elif cell in self.modules:
                for bit in self.modules[cell].bits_of(self.scan_in):
                    if (pretty(name), pretty(bit)) not in entries:
                        problems.append(f"partition {pretty(name)} {pretty(bit)} is on no chain")
        return problems


def check_order(chains, pattern, count, per_partition):
    """Chain j passes partition 0's chains 2j and 2j+1 (for two a chain), then partition 1's, and so on."""
    problems = []
    for index, chain in enumerate(chains):
        hops = [f"{stage[1]}:{stage[2]}" for stage in chain["stages"] if stage[0] == "partition"]
        expected = [f"{pattern.format(t=partition)}:scan_in[{per_partition * index + k}]"
                    for partition in range(count) for k in range(per_partition)]
        if hops != expected:
            problems.append(f"chain {index} passes {', '.join(hops) or 'no partition'}; "
                            f"expected {', '.join(expected)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's and its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--partition-order", metavar="PATTERN:COUNT",
                        help="check the partition order of every chain, e.g. 'g_tile[{t}].u_tile:8'")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--plusargs", help="write the lengths and inversions as simulator plusargs here")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise TraceError(f"no module {args.top} in {', '.join(args.netlists)}")
        top = modules[args.top]
        if args.scan_in not in top.directions or args.scan_out not in top.directions:
            raise TraceError(f"{args.top} has no {args.scan_in} or {args.scan_out} port")
        tracer = Tracer(modules, args.scan_in, args.scan_out, args.scan_enable)

        chains = []
        problems = []
        for index in range(len(top.bits_of(args.scan_in))):
            port = f"{args.scan_in}[{index}]" if args.scan_in in top.ranges else args.scan_in
            try:
                chain = dict(tracer.follow(top, port), start=port)
            except TraceError as error:
                problems.append(f"chain {index}: {error}")
                continue
            expected_end = port.replace(args.scan_in, args.scan_out, 1)
            if chain["end"] != expected_end:
                problems.append(f"chain {index}: {port} ends at {chain['end']}, not {expected_end}")
            chains.append(chain)

        if not problems:
            problems += tracer.check_coverage(top, chains)
            for cell in sorted({cell for cell, _ in top.instances.values() if cell in modules}):
                sub = modules[cell]
                sub_chains = []
                for port in sub.bits_of(args.scan_in):
                    try:
                        sub_chains.append(tracer.follow(sub, port))
                    except TraceError as error:
                        problems.append(f"partition {cell}: {error}")
                problems += [f"partition {cell}: {problem}"
                             for problem in tracer.check_coverage(sub, sub_chains)]
        if not problems and args.partition_order:
            pattern, _, count = args.partition_order.rpartition(":")
            cells = {cell for cell, _ in top.instances.values() if cell in modules}
            if len(cells) != 1:
                raise TraceError(f"{args.top} holds {len(cells)} kinds of partition, not one")
            sub_chains = len(modules[cells.pop()].bits_of(args.scan_in))
            if sub_chains % len(chains):
                raise TraceError(f"{sub_chains} partition chains do not split over {len(chains)} chains")
            problems += check_order(chains, pattern, int(count), sub_chains // len(chains))
    except (TraceError, OSError, ValueError, IndexError, KeyError) as error:
        problems = [str(error)]
        chains = []

    for problem in problems:
        print(f"SCAN TRACE FAIL {problem}")
    if problems:
        return 1

    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['start']} to {chain['end']}, {chain['flops']} flops, "
              f"{chain['latches']} latches, {chain['inversions']} inversions")
    spares = f", {tracer.spares_off_chain} spare flops off the chains" if tracer.spares_off_chain else ""
    print(f"SCAN TRACE PASS {args.top}: {len(chains)} chains, {sum(c['flops'] for c in chains)} flops{spares}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"top": args.top, "netlists": args.netlists, "chains": chains}, handle, indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"// Generated by scripts/scan_chains.py from {' '.join(args.netlists)}\n")
            handle.write(f"+scan_chains={len(chains)}\n")
            for index, chain in enumerate(chains):
                handle.write(f"+scan_length_{index}={chain['flops']}\n")
                handle.write(f"+scan_invert_{index}={chain['inversions'] % 2}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

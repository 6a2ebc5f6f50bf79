#!/usr/bin/env python3
"""Input cones of the registers that a functional ECO changes, taken from the patched design's netlist.

Each listed register's D input is traced back through combinational cells to register outputs, macro
outputs, ports and tie cells. The cells on the way are written out as a Tcl data file, which
flow/eco/b1_patch.tcl rebuilds in the routed database and ties to the existing nets of the leaves.
"""
import argparse
import re
import sys
from collections import deque

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")


def name_matches(name, pattern):
    """Pattern match with * as the only wildcard, so that brackets stand for themselves."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_lef_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    # The threshold voltages share pin names, so one library's view serves all three.
    for master in list(directions):
        base = re.sub(r"_(L|R|SL)$", "", master)
        if base != master:
            for vt in ("L", "R", "SL"):
                directions.setdefault(f"{base}_{vt}", directions[master])
    return directions


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_top(text):
    """Comma-separated items of a concatenation, escaped names kept whole."""
    items = []
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
        elif char == ",":
            items.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current)
    return [item.strip() for item in items]


def read_netlist(path):
    """Ports and instances of the top module: ({port: direction}, [(master, name, {pin: [nets]})])."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)

    ports = {}
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed port line: {statement[:80]}")
            names = [net_name(name) for name in split_top(match.group(5))]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("module", "endmodule", "wire", "assign") or head.startswith("endmodule"):
            if head == "assign":
                raise ValueError(f"assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body, re.S):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [net_name(item) for item in split_top(expression.strip("{} \n"))]
            elif expression:
                nets = [net_name(expression)]
            else:
                nets = []
            pins[pin] = nets
        instances.append((master, name, pins))
    return ports, instances


def bit_pins(pin, nets):
    """(pin bit name, net) pairs, most significant bit first as in a concatenation."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist of the patched design")
    parser.add_argument("--registers", required=True, help="file of register name patterns, * as wildcard")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the netlist")
    parser.add_argument("--tcl", required=True, help="Tcl data file to write")
    parser.add_argument("--base", required=True, help="netlist of the database that the ECO changes")
    parser.add_argument("--prefix", default="eco_b1_", help="prefix of new instance and net names")
    parser.add_argument("--members", help="file of each cone cell's master and the registers whose cones hold it")
    args = parser.parse_args()

    # Nets that synthesis named after the RTL and that the changed database still holds end a cone, so
    # that the reset and other shared signals are tapped rather than built again.
    with open(args.base) as base:
        base_nets = set(net_name(name) for name in re.findall(r"^\s*wire\s+(\\\S+|\S+)\s*;", base.read(), re.M))

    directions = read_lef_directions(args.lef)
    ports, instances = read_netlist(args.netlist)

    patterns = []
    with open(args.registers) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)
    if not patterns:
        sys.exit(f"{args.registers} lists no register")

    # Drivers of every net
    driver = {}
    by_name = {}
    for master, name, pins in instances:
        if master not in directions:
            sys.exit(f"no LEF view of {master} ({name})")
        by_name[name] = (master, pins)
        for pin, nets in pins.items():
            for bit, net in bit_pins(pin, nets):
                direction = directions[master].get(bit) or directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{master} has no pin {bit} ({name})")
                if direction == "OUTPUT":
                    if net in driver:
                        sys.exit(f"net {net} has two drivers")
                    driver[net] = ("cell", name, bit)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port, "")

    # Registers to patch, by the name without synthesis's type suffix
    targets = []
    for master, name, pins in instances:
        if not SEQUENTIAL.match(master):
            continue
        base = name.split("$")[0]
        if any(name_matches(base, pattern) for pattern in patterns):
            if "D" not in pins or len(pins["D"]) != 1:
                sys.exit(f"register {name} has no single D connection")
            targets.append((name, pins["D"][0]))
    matched = {pattern for pattern in patterns
               for name, _ in targets if name_matches(name.split("$")[0], pattern)}
    unmatched = [pattern for pattern in patterns if pattern not in matched]
    if unmatched:
        sys.exit(f"no register matches {', '.join(unmatched)}")

    def trace_net(net, register, queue, cells, leaves, readers, members):
        """One step back from a net: a leaf ends the walk, a cell adds its inputs."""
        if net in ("1'b0", "1'b1") or re.match(r"^\d+'[bh]", net):
            sys.exit(f"constant {net} in a cone; the netlist should tie through cells")
        if net not in driver:
            sys.exit(f"net {net} has no driver")
        kind, name, pin = driver[net]
        if not re.fullmatch(r"_\d+_", net) and net in base_nets:
            leaf = ("net", net, "")
        elif kind == "port":
            leaf = ("port", name, "")
        elif SEQUENTIAL.match(by_name[name][0]) or not by_name[name][0].endswith(("_L", "_R", "_SL")):
            leaf = ("pin", name, pin)
        else:
            master, pins = by_name[name]
            cells[name] = master
            members.setdefault(name, set()).add(register)
            for input_pin, nets in pins.items():
                for bit, input_net in bit_pins(input_pin, nets):
                    if directions[master].get(bit) == "INPUT":
                        queue.append(input_net)
            return
        leaves[net] = leaf
        readers.setdefault(net, set()).add(register)

    # Cones, one register at a time, so that each leaf knows the registers that read it
    cells = {}
    leaves = {}
    readers = {}
    members = {}
    for register, d_net in targets:
        queue = deque([d_net])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            trace_net(net, register, queue, cells, leaves, readers, members)


    # Data file
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/eco/b1_cones.py from {args.netlist} and {args.registers}\n")
        out.write(f"set eco_prefix {args.prefix}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = by_name[name]
            connections = " ".join(tcl_word(f"{pin} {tcl_word(net)}") for pin, nets in sorted(pins.items())
                                   for pin, net in bit_pins(pin, nets))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, name, pin = leaves[net]
            users = " ".join(tcl_word(register) for register in sorted(readers[net]))
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {pin or '-'} {{{users}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, net in sorted(targets):
            out.write(f"  {{{tcl_word(name)} {tcl_word(net)}}}\n")
        out.write("}\n")

    if args.members:
        with open(args.members, "w") as out:
            for name in sorted(cells):
                out.write(f"{name} {cells[name]} {' '.join(sorted(members[name]))}\n")

    print(f"{len(targets)} registers, {len(cells)} cells, {len(leaves)} leaf nets")


if __name__ == "__main__":
    main()

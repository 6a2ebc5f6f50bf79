#!/usr/bin/env python3
"""Writes a broken copy of a netlist, to show that the scan flush and the reset check fail on it."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

OPEN_NET = "netlist_break_open"


def chain_flop(module, chain, position):
    tracer = scan_chains.Tracer({module.name: module}, "scan_in", "scan_out", "scan_en")
    stages = tracer.follow(module, f"scan_in[{chain}]")["stages"]
    flops = [stage[1] for stage in stages if stage[0] == "flop"]
    name = flops[min(position, len(flops) - 1)]
    return name if name in module.instances else "\\" + name


def drivers(module):
    driven = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("Y", "QN", "Q"):
            for bit in pins.get(pin, []):
                driven[module.root(bit)] = name
    return driven


def reset_nets(module, port):
    loads, _ = scan_chains.Tracer({}, "", "", "").loads_of(module)
    found = set()
    pending = [module.root(port)]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin, _ in loads.get(net, []):
            cell, pins = module.instances[name]
            if pin == "A" and (scan_chains.BUFFER.match(cell) or scan_chains.INVERTER.match(cell)):
                pending += [module.root(bit) for bit in pins["Y"]]
    return found


def flop_of_port(module, port):
    driven = drivers(module)
    net = module.root(port)
    for _ in range(8):
        name = driven.get(net)
        if name is None:
            break
        cell, pins = module.instances[name]
        if scan_chains.SCAN_FLOP.match(cell):
            return name
        if not (scan_chains.BUFFER.match(cell) or scan_chains.INVERTER.match(cell)):
            break
        net = module.root(pins["A"][0])
    raise SystemExit(f"no flop drives {port} through buffers and inverters")


def reset_pin(module, flop, reset):
    """The first gate input on the reset net in the flop's D cone, nearest the flop first."""
    driven = drivers(module)
    nets = reset_nets(module, reset)
    level = [module.root(module.instances[flop][1]["D"][0])]
    for _ in range(4):
        gates = [driven[net] for net in level if net in driven]
        for gate in gates:
            cell, pins = module.instances[gate]
            for pin, bits in pins.items():
                if pin not in ("Y", "QN", "Q") and bits and module.root(bits[0]) in nets:
                    return gate, pin
        level = [module.root(bits[0]) for gate in gates
                 for pin, bits in module.instances[gate][1].items() if pin not in ("Y", "QN", "Q") and bits]
    raise SystemExit(f"no reset input found in the D cone of {flop}")


def reconnect(text, instance, pin, net):
    start = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"instance {instance} not found in the text")
    end = text.index(";", start.end())
    block = text[start.end():end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", block, count=1)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} not found")
    return text[:start.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="mxu_tile")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--open-si", metavar="CHAIN:FLOP", help="leave the SI pin of a chain's flop unconnected")
    group.add_argument("--tie-se", metavar="CHAIN:FLOP", help="tie the SE pin of a chain's flop low")
    group.add_argument("--cut-reset", metavar="PORT", help="cut the reset of the flop that drives PORT")
    parser.add_argument("--reset", default="core_rst_n")
    args = parser.parse_args()

    module = scan_chains.read_netlists([args.netlist])[args.top]
    text = open(args.netlist).read()

    if args.open_si or args.tie_se:
        chain, position = (int(value) for value in (args.open_si or args.tie_se).split(":"))
        flop = chain_flop(module, chain, position)
        if args.open_si:
            text = reconnect(text, flop, "SI", OPEN_NET)
            change = f"SI of {flop} left open (chain {chain}, flop {position})"
        else:
            text = reconnect(text, flop, "SE", "1'b0")
            change = f"SE of {flop} tied low (chain {chain}, flop {position})"
    else:
        flop = flop_of_port(module, args.cut_reset)
        gate, pin = reset_pin(module, flop, args.reset)
        text = reconnect(text, gate, pin, OPEN_NET)
        change = f"reset of {flop}, which drives {args.cut_reset}, cut at {gate} pin {pin}"

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b[^;]*;", text)
    text = text[:header.end()] + f"\n wire {OPEN_NET};" + text[header.end():]
    with open(args.output, "w") as handle:
        handle.write(f"// Generated by tb/netlist/break_netlist.py from {args.netlist}: {change}\n")
        handle.write(text)
    print(change)
    return 0


if __name__ == "__main__":
    sys.exit(main())

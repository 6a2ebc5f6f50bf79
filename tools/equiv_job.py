#!/usr/bin/env python3
"""Sets up an eqcheck run folder: the inputs one folder below, and the job file."""

import argparse
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"equiv_job: {message}")


def remove_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"the netlist has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port becomes a plain wire, so that its driver and any assign to it stay legal.
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through a link, so everything is named from the real folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Inputs
    boxes = args.reference + ".boxes"
    for path in (args.reference, boxes, args.netlist):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not os.path.isfile(os.path.join(args.hints, "hints.lec")):
        fail(f"no synthesis stages in {args.hints}")
    reference = f"inputs/{args.top}_ref.v"
    netlist = f"inputs/{args.top}_netlist.v"
    shutil.copyfile(args.reference, os.path.join(work, reference))
    shutil.copyfile(boxes, os.path.join(work, reference + ".boxes"))
    shutil.copytree(args.hints, os.path.join(inputs, "stages"))
    with open(args.netlist) as source:
        text = remove_ports(source.read(), args.remove_port)
    with open(os.path.join(work, netlist), "w") as target:
        target.write(text)

    libraries = [os.path.realpath(path) for path in args.liberty]
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    # Job
    lines = [
        "input_paths:",
        f"  - {yaml_list([reference, reference + '.boxes'])}",
        f"  - {yaml_list([netlist, reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        "hints: ['inputs/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

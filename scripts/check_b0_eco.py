#!/usr/bin/env python3
"""Compares a level's B0 DEF with the routed A0 DEF it was made from."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import check_targets  # noqa: E402

# Budget of the specification's Revision B0 section
TOUCHED_LIMIT_PCT = 5.0

VT_SUFFIX = re.compile(r"_(L|R|SL)$")
WIRE_START = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def logic_cells(design, macros):
    """Standard cells without fill, decap and taps, by name, with master and place."""
    cells = {}
    blocks = {}
    for component in design["components"]:
        view = macros.get(component["master"])
        if view is None:
            raise ValueError(f"master {component['master']} has no LEF view")
        place = (component["x"], component["y"], component["orient"])
        if view["class"].startswith("BLOCK"):
            blocks[component["name"]] = (component["master"], place)
        elif not (view["class"].startswith(check_targets.NOT_CELL_CLASSES)
                  or component["master"].startswith(check_targets.NOT_CELL_PREFIXES)):
            cells[component["name"]] = (component["master"], place)
    return cells, blocks


def compare_cells(before, after):
    counts = {"added": 0, "removed": 0, "resized": 0, "vt_swapped": 0, "moved": 0}
    examples = {}

    def note(kind, name):
        counts[kind] += 1
        examples.setdefault(kind, name)

    for name, (master, place) in before.items():
        if name not in after:
            note("removed", name)
            continue
        new_master, new_place = after[name]
        if new_master != master:
            if VT_SUFFIX.sub("", new_master) == VT_SUFFIX.sub("", master):
                note("vt_swapped", name)
            else:
                note("resized", name)
        elif new_place != place:
            note("moved", name)
    for name in after:
        if name not in before:
            note("added", name)
    return counts, examples


def wiring_of(statement):
    """The net's wires as a sorted list of segments, with every '*' made explicit."""
    match = WIRE_START.search(statement)
    if not match:
        return []
    text = statement[match.start():]
    text = re.sub(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", " NEW ", text)
    text = re.sub(r"\+\s+(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b.*", "", text, flags=re.S)
    segments = []
    for piece in text.split(" NEW "):
        words = piece.split()
        if not words:
            continue
        last = None
        canonical = []
        position = 0
        rest = " ".join(words)
        for point in POINT.finditer(rest):
            canonical.append(rest[position:point.start()].strip())
            x, y, extension = point.groups()
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
            last = (x, y)
            canonical.append(f"({x} {y}{' ' + extension if extension else ''})")
            position = point.end()
        canonical.append(rest[position:].strip())
        segments.append(" ".join(part for part in canonical if part))
    return sorted(segments)


def section_statements(path, section):
    """Each statement of a DEF section (NETS or SPECIALNETS) as one line of text."""
    inside = False
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise ValueError(f"no {section} section in {path}")


def clock_nets(path):
    """Wiring of every net that the DEF marks USE CLOCK."""
    return {text.split()[1]: wiring_of(text) for text in section_statements(path, "NETS") if "USE CLOCK" in text}


def signal_nets(path):
    """Wiring of every other net, with the instances it connects."""
    nets = {}
    for text in section_statements(path, "NETS"):
        if "USE CLOCK" in text:
            continue
        head = re.split(r"\s\+\s", text, maxsplit=1)[0]
        instances = {instance for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if instance != "PIN"}
        nets[text.split()[1]] = (wiring_of(text), instances)
    return nets


def fill_cells(design):
    """Fill and decap cells by name, with master and place."""
    return {component["name"]: (component["master"], component["x"], component["y"])
            for component in design["components"]
            if component["master"].startswith(("FILLER", "DECAP"))}


def supply_members(path):
    """Instances on each supply net of the DEF's SPECIALNETS, with '*' for a connection of all."""
    members = {}
    for text in section_statements(path, "SPECIALNETS"):
        if "USE POWER" not in text and "USE GROUND" not in text:
            continue
        head = re.split(r"\s\+\s", text, maxsplit=1)[0]
        members[head.split()[1]] = {instance for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                    if instance != "PIN"}
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True, help="routed A0 DEF")
    parser.add_argument("--b0", required=True, help="B0 DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files or globs")
    parser.add_argument("--frozen-placement", action="store_true",
                        help="an ECO that may only add cells: every cell of the start stays as it was")
    parser.add_argument("--metal-only", action="store_true",
                        help="an ECO that may only rewire: every cell and fill cell stays, and only nets whose "
                             "cells changed are routed again")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = []
    for pattern in [os.path.join(platform, "*.lef")] + arguments.lef:
        found = sorted(glob.glob(pattern))
        if not found:
            return check_floorplan.report("b0 eco", [("input", False, f"{pattern} matches nothing")])
        lefs += found

    results = []
    try:
        macros, _ = check_targets.read_lefs(lefs)
        cells_a0, blocks_a0 = logic_cells(check_floorplan.read_def(arguments.a0), macros)
        cells_b0, blocks_b0 = logic_cells(check_floorplan.read_def(arguments.b0), macros)
        wires_a0 = clock_nets(arguments.a0)
        wires_b0 = clock_nets(arguments.b0)
        supplies_b0 = supply_members(arguments.b0)
    except (OSError, ValueError) as error:
        return check_floorplan.report("b0 eco", [("input", False, str(error))])

    # Instances touched
    counts, examples = compare_cells(cells_a0, cells_b0)
    touched = sum(counts.values())
    if not cells_a0:
        results.append(("touched_share", False, "not measured: no standard cells in A0"))
    else:
        percent = 100.0 * touched / len(cells_a0)
        kinds = ", ".join(f"{kind.replace('_', ' ')} {count}" for kind, count in counts.items())
        firsts = ", ".join(f"{kind.replace('_', ' ')} {name}" for kind, name in examples.items())
        results.append(("touched_share", percent <= TOUCHED_LIMIT_PCT,
                        f"{percent:.2f}% ({touched} of {len(cells_a0)} logic cells before the ECO: {kinds}"
                        f"{'; first ' + firsts if firsts else ''}), limit {TOUCHED_LIMIT_PCT}%"))

    # Placement and wiring of the start, for an ECO that only adds
    # A net of the start may change only where it reaches an added cell. Fill and decap may give way,
    # and their changes are counted but bound by nothing.
    if arguments.frozen_placement or arguments.metal_only:
        changed = {kind: count for kind, count in counts.items()
                   if (kind != "added" or arguments.metal_only) and count}
        detail = f"{len(cells_a0)} logic cells of the start"
        if changed:
            detail += ": " + ", ".join(f"{kind.replace('_', ' ')} {count} (first {examples[kind]})"
                                       for kind, count in changed.items())
        else:
            detail += " in their places with their masters"
        results.append(("frozen_placement", not changed, detail))
        try:
            nets_a0 = signal_nets(arguments.a0)
            nets_b0 = signal_nets(arguments.b0)
            fill_a0 = fill_cells(check_floorplan.read_def(arguments.a0))
            fill_b0 = fill_cells(check_floorplan.read_def(arguments.b0))
        except (OSError, ValueError) as error:
            return check_floorplan.report("b0 eco", results + [("input", False, str(error))])
        added = set(cells_b0) - set(cells_a0)
        # A metal-only change may route again the nets whose cells it changed, and no other.
        reconnected = sorted(name for name, (wiring, instances) in nets_a0.items()
                             if arguments.metal_only and nets_b0.get(name, (None, set()))[1] != instances)
        rewired = sorted(name for name, (wiring, instances) in nets_a0.items()
                         if nets_b0.get(name, (None, set()))[0] != wiring and name not in reconnected
                         and not (nets_b0.get(name, (None, set()))[1] & added))
        results.append(("signal_wiring", not rewired,
                        f"{len(nets_a0) - len(reconnected)} other nets of the start, {len(rewired)} rewired"
                        + (f", first {', '.join(rewired[:5])}" if rewired else ", all as they were")
                        + (f"; {len(reconnected)} with other cells, free to change ({', '.join(reconnected[:5])})"
                           if arguments.metal_only else "")))
        gone = sum(1 for name, entry in fill_a0.items() if fill_b0.get(name) != entry)
        came = sum(1 for name, entry in fill_b0.items() if fill_a0.get(name) != entry)
        if arguments.metal_only:
            results.append(("fill", not gone and not came, f"{len(fill_a0)} fill and decap cells in the start, "
                            f"{gone} removed or changed and {came} laid anew"))
        else:
            results.append(("fill", True, f"{len(fill_a0)} fill and decap cells in the start, {gone} removed or "
                            f"changed and {came} laid anew where the new cells stand (reported, not bound)"))

    # Macros and tiles
    changed = sorted(name for name in set(blocks_a0) | set(blocks_b0) if blocks_a0.get(name) != blocks_b0.get(name))
    if not blocks_a0:
        results.append(("block_placement", False, "not measured: A0 has no macro"))
    else:
        detail = f"{len(blocks_a0)} macros in A0, {len(changed)} moved, turned, swapped, added or removed"
        if changed:
            detail += f", first {', '.join(changed[:5])}"
        results.append(("block_placement", not changed, detail))

    # Supply connections
    # A database read back from a DEF keeps no global connection rules, so cells that an ECO adds can
    # miss their supply pins. Each supply net must reach every logic cell, listed or by '*'.
    if not supplies_b0:
        results.append(("supply_pins", False, "not measured: no supply net in the ECO's DEF"))
    else:
        off = {}
        for net, instances in sorted(supplies_b0.items()):
            if "*" not in instances:
                off[net] = sorted(set(cells_b0) - instances)
        missing = sum(len(names) for names in off.values())
        detail = f"{len(supplies_b0)} supply nets ({', '.join(sorted(supplies_b0))}), {len(cells_b0)} logic cells"
        if missing:
            detail += ": " + "; ".join(f"{len(names)} off {net}, first {', '.join(names[:3])}"
                                      for net, names in off.items() if names)
        results.append(("supply_pins", not missing, detail))

    # Clock wiring
    if not wires_a0:
        results.append(("clock_wiring", False, "not measured: A0 has no net marked USE CLOCK"))
    else:
        missing = sorted(set(wires_a0) - set(wires_b0))
        extra = sorted(set(wires_b0) - set(wires_a0))
        moved = []
        for name in sorted(set(wires_a0) & set(wires_b0)):
            old, new = wires_a0[name], wires_b0[name]
            if old != new:
                gone = len(set(old) - set(new))
                came = len(set(new) - set(old))
                moved.append(f"{name} ({gone} of {len(old)} segments gone, {came} new)")
        unrouted = sorted(name for name, wires in wires_a0.items() if not wires)
        segments = sum(len(wires) for wires in wires_a0.values())
        problems = []
        if moved:
            problems.append(f"{len(moved)} of them rewired: {'; '.join(moved[:5])}")
        if missing:
            problems.append(f"{len(missing)} nets gone or no longer clock nets, first {', '.join(missing[:5])}")
        if extra:
            problems.append(f"{len(extra)} new clock nets, first {', '.join(extra[:5])}")
        if len(unrouted) == len(wires_a0):
            problems.append("no clock net of A0 has wires")
        detail = f"{len(wires_a0)} clock nets of A0 with {segments} wire segments"
        results.append(("clock_wiring", not problems, detail + (": " + "; ".join(problems) if problems else ", all unchanged")))

    return check_floorplan.report("b0 eco", results)


if __name__ == "__main__":
    sys.exit(main())

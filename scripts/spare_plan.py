#!/usr/bin/env python3
"""Spare cells of a level: their places before an ECO, and the check of a layout that holds them."""

import argparse
import glob
import gzip
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import check_targets  # noqa: E402

# Spare plan of the specification's Late changes section
# Every kind is LVT, as the flops are, and as strong as the kit makes it up to x2, so that it drives
# the plan's reach; AOI21 and OAI21 come no stronger than x1.
PREFIX = "spare_"
KINDS = (
    ("inv", "INVx2_ASAP7_75t_L"),
    ("mux", "AO32x2_ASAP7_75t_L"),
    ("buf", "BUFx2_ASAP7_75t_L"),
    ("and3", "AND3x2_ASAP7_75t_L"),
    ("nor2", "NOR2x2_ASAP7_75t_L"),
    ("nand2", "NAND2x2_ASAP7_75t_L"),
    ("aoi21", "AOI21x1_ASAP7_75t_L"),
    ("oai21", "OAI21x1_ASAP7_75t_L"),
    ("xor2", "XOR2x2_ASAP7_75t_L"),
    ("flop", "SDFHx2_ASAP7_75t_L"),
)
MASTER_OF = dict(KINDS)

# A full group stands beside the logic. A cover group, one spare of each kind, goes where a full
# group's spares would be out of reach.
MIXES = {
    "full": {"inv": 6, "mux": 4, "buf": 2, "and3": 2, "nor2": 2, "nand2": 1, "aoi21": 1, "oai21": 1,
             "xor2": 1, "flop": 1},
    "cover": {kind: 1 for kind, _ in KINDS},
}
TIES = {"full": 2, "cover": 1}
GROUP_PREFIX = {"full": "g", "cover": "c"}
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_PIN = "L"
MIN_SHARE_PCT = 2.0
MAX_TIE_LOADS = 30
MAX_TIE_REACH_UM = 10.0
BIN_UM = 10.0
MAX_BIN_UTILIZATION = 0.70
CONTROL_WEIGHT = 12.0

# Reach: every logic cell outside the keep-outs has a spare of each kind within REACH_UM. A kind whose
# own drive at SS, in 90 ps into a wire of the platform's signal capacitance and one pin, falls short
# of that takes a BUFx2 at its output. A cover group goes in wherever a cell would be out of reach,
# with a few um kept for the spread of legalization.
REACH_UM = 50.0
COVER_UM = REACH_UM - 5.0
DRIVE_SLEW_PS = 90.0
DRIVE_INPUT_SLEW_PS = 40.0
DRIVE_SINK_FF = 1.0
WIRE_FF_PER_UM = 0.173323

LEVELS = {
    "mxu_tile": {
        "groups": 24,
        "control": ("g_column", "u_control", "g_pair", "u_drain", "u_write_buffer"),
        "max_distance_um": 80.0,
    },
    "mxu_cluster": {
        "groups": 62,
        "control": ("u_weight_router", "u_registers", "u_sequencer", "u_drain_arbiter", "u_requantizer"),
        "max_distance_um": 90.0,
    },
}

# Keep-outs
# In the tile, spares stay out of the macro channels and a 3 um band under each macro, where the SRAM
# paths' hold buffers stand. At the top they stay in the central strip and 5 um clear of the tiles'
# pin edges, since the channels and the boundary paths take the repeaters and hold buffers.
MACRO_BAND_UM = 3.0
MACRO_SIDE_UM = 2.5
TILE_EDGE_BAND_UM = 5.0


def master_function(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def read_level(def_path, lef_patterns):
    lefs = []
    for pattern in lef_patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise ValueError(f"{pattern} matches nothing")
        lefs += found
    macros, _ = check_targets.read_lefs(lefs)
    design = check_floorplan.read_def(def_path)
    cells, blocks, fill = [], [], []
    for component in design["components"]:
        view = macros.get(component["master"])
        if view is None or view["size"] is None:
            raise ValueError(f"master {component['master']} has no LEF view")
        width, height = view["size"]
        entry = dict(component, width=width, height=height, name=component["name"].replace("\\", ""))
        if view["class"].startswith("BLOCK"):
            blocks.append(entry)
        elif view["class"].startswith(check_targets.NOT_CELL_CLASSES) or \
                component["master"].startswith(check_targets.NOT_CELL_PREFIXES):
            fill.append(entry)
        else:
            cells.append(entry)
    return design, cells, blocks, fill


def keep_outs(level, design, blocks):
    """Rectangles (x0, y0, x1, y1) where no spare may stand."""
    boxes = []
    if level == "mxu_tile":
        for block in blocks:
            boxes.append((block["x"] - MACRO_SIDE_UM, block["y"] - MACRO_BAND_UM,
                          block["x"] + block["width"] + MACRO_SIDE_UM, design["die"][3]))
    else:
        lower = [block for block in blocks if block["y"] < design["die"][3] / 2]
        upper = [block for block in blocks if block["y"] >= design["die"][3] / 2]
        strip_bottom = max(block["y"] + block["height"] for block in lower) + TILE_EDGE_BAND_UM
        strip_top = min(block["y"] for block in upper) - TILE_EDGE_BAND_UM
        boxes.append((design["die"][0], design["die"][1], design["die"][2], strip_bottom))
        boxes.append((design["die"][0], strip_top, design["die"][2], design["die"][3]))
    return boxes


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def bin_of(x, y):
    return (int(x // BIN_UM), int(y // BIN_UM))


def utilization(cells):
    area = {}
    for cell in cells:
        key = bin_of(cell["x"], cell["y"])
        area[key] = area.get(key, 0.0) + cell["width"] * cell["height"]
    return {key: value / (BIN_UM * BIN_UM) for key, value in area.items()}


def row_bins(design):
    bins = set()
    for x0, y0, x1, _ in design["rows"]:
        for column in range(int(x0 // BIN_UM), int((x1 - 1e-6) // BIN_UM) + 1):
            bins.add((column, int(y0 // BIN_UM)))
    return bins


def module_of(name):
    """The top module of a hierarchical name, or "" for a cell that synthesis or repair named."""
    return re.sub(r"\[.*$", "", name.split(".")[0]) if "." in name else ""


def weights(cells, control):
    """Each cell's weight: control logic counts more. Cells that synthesis renamed take the module
    that most named cells of their bin belong to."""
    votes = {}
    for cell in cells:
        module = module_of(cell["name"])
        if module:
            key = bin_of(cell["x"], cell["y"])
            votes.setdefault(key, {}).setdefault(module, 0)
            votes[key][module] += 1
    result = []
    for cell in cells:
        module = module_of(cell["name"])
        if not module:
            counts = votes.get(bin_of(cell["x"], cell["y"]), {})
            module = max(counts, key=counts.get) if counts else ""
        result.append(CONTROL_WEIGHT if module in control else 1.0)
    return result


def plan(level, design, cells, blocks):
    settings = LEVELS[level]
    boxes = keep_outs(level, design, blocks)
    load = utilization(cells)
    candidates = []
    for key in sorted(row_bins(design)):
        x = (key[0] + 0.5) * BIN_UM
        y = (key[1] + 0.5) * BIN_UM
        # The whole bin must be clear of the keep-outs, since legalization spreads a group by a few um.
        corner_x, corner_y = key[0] * BIN_UM, key[1] * BIN_UM
        if load.get(key, 0.0) > MAX_BIN_UTILIZATION or any(
                box[0] < corner_x + BIN_UM and box[2] > corner_x and box[1] < corner_y + BIN_UM and box[3] > corner_y
                for box in boxes):
            continue
        if not (design["die"][0] < x < design["die"][2] and design["die"][1] < y < design["die"][3]):
            continue
        candidates.append((x, y))
    if len(candidates) < settings["groups"]:
        raise ValueError(f"{len(candidates)} free bins for {settings['groups']} groups")
    points = [(cell["x"] + cell["width"] / 2, cell["y"] + cell["height"] / 2) for cell in cells]
    weight = weights(cells, settings["control"])

    # Weighted k-means on the logic, each centre held to a free bin of its own
    generator = random.Random(1)
    centres = [points[generator.choices(range(len(points)), weights=weight)[0]]]
    while len(centres) < settings["groups"]:
        nearest = [min(abs(px - cx) + abs(py - cy) for cx, cy in centres) for px, py in points]
        chances = [w * d * d for w, d in zip(weight, nearest)]
        centres.append(points[generator.choices(range(len(points)), weights=chances)[0]])
    for _ in range(40):
        sums = [[0.0, 0.0, 0.0] for _ in centres]
        for (px, py), w in zip(points, weight):
            best = min(range(len(centres)), key=lambda i: abs(px - centres[i][0]) + abs(py - centres[i][1]))
            sums[best][0] += w * px
            sums[best][1] += w * py
            sums[best][2] += w
        taken = set()
        moved = []
        for (sx, sy, sw), centre in zip(sums, centres):
            target = (sx / sw, sy / sw) if sw else centre
            choice = min((c for c in candidates if c not in taken),
                         key=lambda c: abs(c[0] - target[0]) + abs(c[1] - target[1]))
            taken.add(choice)
            moved.append(choice)
        if moved == centres:
            break
        centres = moved
    groups = [(x, y, "full") for x, y in sorted(centres, key=lambda c: (c[1], c[0]))]

    # Cover groups, each in the free bin that brings the most uncovered cells within reach
    taken = set(centres)
    uncovered = [cell for cell in outside_keep_outs(cells, boxes)
                 if min(abs(cell["x"] - x) + abs(cell["y"] - y) for x, y, _ in groups) > COVER_UM]
    while uncovered:
        def gain(candidate):
            return sum(1 for cell in uncovered
                       if abs(cell["x"] - candidate[0]) + abs(cell["y"] - candidate[1]) <= COVER_UM)
        best = max((c for c in candidates if c not in taken), key=gain, default=None)
        if best is None or not gain(best):
            raise ValueError(f"{len(uncovered)} cells cannot be brought within {COVER_UM} um of a spare group")
        taken.add(best)
        groups.append((best[0], best[1], "cover"))
        uncovered = [cell for cell in uncovered if abs(cell["x"] - best[0]) + abs(cell["y"] - best[1]) > COVER_UM]
    return groups


def outside_keep_outs(cells, boxes):
    return [cell for cell in cells if not any(inside(box, cell["x"], cell["y"]) for box in boxes)]


def write_tcl(path, level, groups):
    with open(path, "w") as handle:
        handle.write(f"# Spare groups of {level}, written by scripts/spare_plan.py\n")
        handle.write(f"set spare_prefix {PREFIX}\n")
        handle.write(f"set spare_tie_master {TIE_MASTER}\n")
        handle.write(f"set spare_tie_pin {TIE_PIN}\n")
        handle.write("set spare_mixes {\n")
        for mix, counts in MIXES.items():
            cells = " ".join(f"{{{kind} {MASTER_OF[kind]} {count}}}" for kind, count in counts.items())
            handle.write(f"    {mix} {{ties {TIES[mix]} cells {{{cells}}}}}\n")
        handle.write("}\nset spare_groups {\n")
        numbers = {mix: 0 for mix in MIXES}
        for x, y, mix in groups:
            handle.write(f"    {{{GROUP_PREFIX[mix]}{numbers[mix]} {x:.3f} {y:.3f} {mix}}}\n")
            numbers[mix] += 1
        handle.write("}\n")


def drive_reach(master):
    """The wire in um that a master drives at SS within DRIVE_SLEW_PS, from its Liberty."""
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[master.rsplit("_", 1)[1]]
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM",
                           f"asap7sc7p5t_*_{vt}_SS_*")
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({master})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        block = text[start:end if end > 0 else len(text)]
        loads = []
        for table in re.finditer(r"(?:rise|fall)_transition\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);"
                                 r"\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^;]*)\);", block):
            slews = [float(value) for value in table.group(1).split(",")]
            caps = [float(value) for value in table.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(3))]
            row = rows[slews.index(DRIVE_INPUT_SLEW_PS)]
            load = caps[-1] if row[-1] <= DRIVE_SLEW_PS else 0.0
            for low in range(len(caps) - 1):
                if row[low] <= DRIVE_SLEW_PS < row[low + 1]:
                    load = caps[low] + (DRIVE_SLEW_PS - row[low]) * (caps[low + 1] - caps[low]) / (row[low + 1] - row[low])
                    break
            loads.append(load)
        if not loads:
            raise ValueError(f"{master} has no transition table in {path}")
        return max(0.0, (min(loads) - DRIVE_SINK_FF) / WIRE_FF_PER_UM)
    raise ValueError(f"no SS Liberty holds {master}")


def read_nets(path):
    """Each net's (instance, pin) pairs, from the NETS section."""
    text = open(path, errors="replace").read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+")[0]
        nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return nets


def check(level, design, cells, blocks, fill, def_path, pin_directions, used=()):
    settings = LEVELS[level]
    results = []
    spares = [cell for cell in cells if cell["name"].startswith(PREFIX)]
    ties = [cell for cell in spares if cell["master"] == TIE_MASTER]
    gates = [cell for cell in spares if cell["master"] != TIE_MASTER]
    logic = [cell for cell in cells if not cell["name"].startswith(PREFIX)]

    # Count and mix
    share = 100.0 * len(gates) / len(logic) if logic else 0.0
    results.append(("spare_share", share >= MIN_SHARE_PCT,
                    f"{len(gates)} spares and {len(ties)} tie cells beside {len(logic)} logic cells, "
                    f"{share:.2f}% against at least {MIN_SHARE_PCT}%"))
    groups = {}
    for cell in spares:
        match = re.match(re.escape(PREFIX) + r"([gc]\d+)_", cell["name"])
        groups.setdefault(match.group(1) if match else "", []).append(cell)
    expected = {}
    for mix, counts in MIXES.items():
        expected[GROUP_PREFIX[mix]] = sorted([(MASTER_OF[kind], count) for kind, count in counts.items()]
                                             + [(TIE_MASTER, TIES[mix])])
    wrong = []
    counted = {mix: 0 for mix in MIXES}
    for name, members in sorted(groups.items()):
        mix = {}
        for cell in members:
            mix[cell["master"]] = mix.get(cell["master"], 0) + 1
        if not name or sorted(mix.items()) != expected[name[0]]:
            wrong.append(name or "unnamed")
        else:
            counted["full" if name[0] == "g" else "cover"] += 1
    results.append(("group_mix", bool(groups) and not wrong and counted["full"] == settings["groups"],
                    f"{counted['full']} full groups against {settings['groups']}, {counted['cover']} cover groups, "
                    f"{len(wrong)} with another mix" + (f", first {', '.join(wrong[:3])}" if wrong else "")))
    loose = [cell["name"] for cell in spares if cell["status"] != "FIXED"]
    results.append(("spares_fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} FIXED"
                    + (f", first loose {loose[0]}" if loose else "")))

    # Ties and open outputs
    nets = read_nets(def_path)
    by_pin = {}
    for net, members in nets.items():
        for inst, pin in members:
            by_pin[(inst, pin)] = net
    place = {cell["name"]: cell for cell in spares}

    # Spares taken by a later fix, each with its inputs off the tie nets and a load on its output
    unknown = [name for name in used if name not in place or place[name]["master"] == TIE_MASTER]
    taken = []
    for name in used:
        if name in unknown:
            continue
        cell = place[name]
        pins = pin_directions[cell["master"]]
        inputs = [by_pin.get((name, pin)) for pin, direction in pins.items() if direction != "OUTPUT"]
        outputs = [by_pin.get((name, pin)) for pin, direction in pins.items() if direction == "OUTPUT"]
        if all(net is not None and not net.startswith(PREFIX) for net in inputs) and \
                all(net is not None and len(nets[net]) > 1 for net in outputs):
            taken.append(name)
    if used:
        idle = sorted(set(used) - set(unknown) - set(taken))
        results.append(("used", not unknown and not idle,
                        f"{len(taken)} of {len(gates)} spares used by a fix ({', '.join(taken)})"
                        + (f"; not spares: {', '.join(unknown)}" if unknown else "")
                        + (f"; listed but not wired: {', '.join(idle)}" if idle else "")))

    problems = []
    tie_loads = {}
    for cell in gates:
        if cell["name"] in taken:
            continue
        for pin, direction in pin_directions[cell["master"]].items():
            net = by_pin.get((cell["name"], pin))
            if direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    problems.append(f"{cell['name']}/{pin} drives {net}")
                continue
            drivers = [inst for inst, _ in nets.get(net, []) if place.get(inst, {}).get("master") == TIE_MASTER]
            if net is None or len(drivers) != 1 or any(not inst.startswith(PREFIX) for inst, _ in nets[net]):
                problems.append(f"{cell['name']}/{pin} is not on a spare tie net")
                continue
            tie = place[drivers[0]]
            tie_loads[tie["name"]] = tie_loads.get(tie["name"], 0) + 1
            reach = abs(tie["x"] - cell["x"]) + abs(tie["y"] - cell["y"])
            if reach > MAX_TIE_REACH_UM:
                problems.append(f"{cell['name']}/{pin} is {reach:.1f} um from its tie cell")
    worst = max(tie_loads.values()) if tie_loads else 0
    if worst > MAX_TIE_LOADS:
        problems.append(f"a tie cell drives {worst} pins")
    results.append(("ties", not problems and bool(tie_loads),
                    f"{sum(tie_loads.values())} spare inputs on {len(tie_loads)} tie cells, at most {worst} "
                    f"a tie (limit {MAX_TIE_LOADS}), within {MAX_TIE_REACH_UM} um"
                    + (f"; {len(problems)} faults, first {problems[0]}" if problems else "")))

    # Keep-outs and the room left for repair
    boxes = keep_outs(level, design, blocks)
    outside = [cell["name"] for cell in spares if any(inside(box, cell["x"], cell["y"]) for box in boxes)]
    results.append(("keep_outs", not outside, f"{len(outside)} spare cells in a keep-out"
                    + (f", first {outside[0]}" if outside else "")))
    load = utilization(cells)
    spare_bins = {bin_of(cell["x"], cell["y"]) for cell in spares}
    crowded = sorted(key for key in spare_bins if load.get(key, 0.0) > MAX_BIN_UTILIZATION + 0.05)
    worst_bin = max((load.get(key, 0.0) for key in spare_bins), default=0.0)
    results.append(("room_left", not crowded,
                    f"{len(spare_bins)} {BIN_UM:.0f} um bins hold spares, the fullest at {100 * worst_bin:.1f}% "
                    f"with the spares (limit {100 * (MAX_BIN_UTILIZATION + 0.05):.0f}%)"))

    # Distance from every logic cell to the nearest spare of each kind, and reach outside the keep-outs
    if not gates:
        results.append(("distance", False, "not measured: no spare in the layout"))
        return results
    by_kind = {}
    for cell in gates:
        if cell["name"] not in taken:
            by_kind.setdefault(cell["master"], []).append((cell["x"], cell["y"]))
    far = []
    beyond = []
    reachable = outside_keep_outs(logic, boxes)
    for kind, master in KINDS:
        spots = by_kind.get(master, [])
        if not spots:
            far.append((math.inf, kind, "no spare"))
            beyond.append((kind, len(reachable)))
            continue
        nearest = {cell["name"]: min(abs(cell["x"] - x) + abs(cell["y"] - y) for x, y in spots) for cell in logic}
        worst = max(logic, key=lambda cell: nearest[cell["name"]])
        far.append((nearest[worst["name"]], kind, worst["name"]))
        beyond.append((kind, sum(1 for cell in reachable if nearest[cell["name"]] > REACH_UM)))
    longest = max(far)
    detail = ", ".join(f"{kind} {distance:.1f}" for distance, kind, _ in far)
    results.append(("distance", longest[0] <= settings["max_distance_um"],
                    f"largest Manhattan distance from a logic cell to a spare, um: {detail}; limit "
                    f"{settings['max_distance_um']}, farthest {longest[2]} from a {longest[1]}"))
    missing = sum(count for _, count in beyond)
    drives = ", ".join(f"{kind} {drive_reach(master):.0f}" for kind, master in KINDS)
    results.append(("reach", not missing,
                    f"{len(reachable)} logic cells outside the keep-outs, {missing} cell-kind pairs beyond "
                    f"{REACH_UM} um" + (": " + ", ".join(f"{kind} {count}" for kind, count in beyond if count)
                                         if missing else "") + f"; drive at SS within {DRIVE_SLEW_PS:.0f} ps, um: {drives}"))
    return results


def pin_directions_of(lef_patterns):
    directions = {}
    for pattern in lef_patterns:
        for path in sorted(glob.glob(pattern)):
            macro = pin = None
            for line in open(path, errors="replace"):
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    directions[macro][pin] = words[1]
                elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                    pin = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("plan", "check"))
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF files or globs")
    parser.add_argument("--tcl", help="plan: the spare groups for the ECO")
    parser.add_argument("--used", help="check: a file naming the spares that a fix has wired, one a line")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef")
    lefs = [platform] + arguments.lef
    try:
        design, cells, blocks, fill = read_level(arguments.def_path, lefs)
        if arguments.mode == "plan":
            if any(cell["name"].startswith(PREFIX) for cell in cells):
                raise ValueError(f"{arguments.def_path} already holds spares")
            groups = plan(arguments.level, design, cells, blocks)
            write_tcl(arguments.tcl, arguments.level, groups)
            covers = sum(1 for _, _, mix in groups if mix == "cover")
            print(f"spare plan: {len(groups) - covers} full and {covers} cover groups for {arguments.level}, "
                  f"written to {arguments.tcl}")
            return 0
        used = open(arguments.used).read().split() if arguments.used else ()
        results = check(arguments.level, design, cells, blocks, fill, arguments.def_path,
                        pin_directions_of(lefs), used)
    except (OSError, ValueError) as error:
        return check_floorplan.report("spares", [("input", False, str(error))])
    return check_floorplan.report("spares", results)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Maps a functional ECO's added cells onto a level's spares, as a metal-only change would need them."""

import argparse
import os
import re
import sys

sys.setrecursionlimit(20000)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402

# Each added function as spare kinds, the first choice first. ASAP7 has no multiplexer, so the spare
# mux is an AO32, which is a 2:1 mux with one input of its three-input product joined to another. A
# gate with inputs joined, or left on its group's tie net, serves as a smaller one: an AND3 as an AND2
# or a buffer, an AO32 with its B inputs low as an AND3, an AOI21 or OAI21 with A1 and A2 joined as a
# NOR2 or NAND2, and a NAND2 or NOR2 with both inputs joined as an inverter. Inverted inputs turn an
# AND3 into a NOR2 and a NAND2 into an OR2.
DECOMPOSITION = {
    "INV": ["inv", "nand2", "nor2"], "BUF": ["buf", "and3", "inv inv"], "HB1": ["buf", "and3", "inv inv"],
    "NAND2": ["nand2", "oai21", "and3 inv"], "NOR2": ["nor2", "aoi21", "inv inv and3"], "XOR2": ["xor2"], "XNOR2": ["xor2 inv"],
    "AOI21": ["aoi21"], "OAI21": ["oai21"], "AO21": ["aoi21 inv"], "OA21": ["oai21 inv"],
    "AND2": ["and3", "mux", "nand2 inv"], "AND3": ["and3", "mux", "nand2 inv nor2"],
    "AND4": ["and3 and3", "mux and3"], "AND5": ["and3 and3", "mux and3"], "OR2": ["nor2 inv", "aoi21 inv", "inv inv nand2"],
    "OR3": ["nor2 inv nand2"], "OR4": ["nor2 nor2 nand2"], "AOI211": ["nor2 inv aoi21"],
    "OA211": ["oai21 inv nor2"], "AO22": ["mux"], "AO32": ["mux"], "AO33": ["mux and3"],
    "AO332": ["mux mux and3"], "FA": ["xor2 xor2 mux inv inv"], "SDFH": ["flop"], "DFFHQN": ["flop"],
}

# One spare that stands in for another in the matching, by the same joined inputs
SUBSTITUTES = {"inv": ("nand2", "nor2"), "buf": ("and3",), "nand2": ("oai21",), "nor2": ("aoi21",), "and3": ("mux",)}

# A freed cell whose function is a spare kind's serves as that kind too.
KIND_OF_FUNCTION = {"INV": "inv", "BUF": "buf", "AND3": "and3", "NOR2": "nor2", "NAND2": "nand2",
                    "AOI21": "aoi21", "OAI21": "oai21", "XOR2": "xor2", "AO32": "mux", "SDFH": "flop"}


def function_of(master):
    base = spare_plan.master_function(master)
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", base)


def distance_of(one, other):
    return abs(one["x"] - other["x"]) + abs(one["y"] - other["y"])


def match(units, pool, reach):
    """The largest matching of units (number, cell, region, kind) to pool cells of their kind, or of a
    kind that stands in for it, within reach, by augmenting paths; returns {number: (name, distance)}."""
    candidates = {}
    cells = {}
    for number, cell, _, kind in units:
        kinds = (kind,) + SUBSTITUTES.get(kind, ())
        near = [(item["kind"] != kind, distance_of(item, cell), item["name"]) for item in pool
                if item["kind"] in kinds and distance_of(item, cell) <= reach]
        candidates[number] = [name for _, _, name in sorted(near)]
        cells[number] = cell
    owner = {}

    def augment(number, seen):
        for name in candidates[number]:
            if name in seen:
                continue
            seen.add(name)
            if name not in owner or augment(owner[name], seen):
                owner[name] = number
                return True
        return False

    for number, _, _, _ in units:
        augment(number, set())
    places = {item["name"]: item for item in pool}
    return {number: (name, distance_of(places[name], cells[number])) for name, number in owner.items()}


def placed_cells(path, def_path, after, added, lefs):
    """Cells of a fix, from a file of lines of name, master and the registers whose input cones hold the
    cell. Each stands at the mean place of the functional ECO's added cells in those cones, traced back
    from each register's D pin in the DEF after it, or on the register where its cone added none."""
    directions = spare_plan.pin_directions_of(lefs)
    masters = {cell["name"]: cell["master"] for cell in after}
    places = {cell["name"]: cell for cell in after}
    pins_of = {}
    driver = {}
    for net, pins in spare_plan.read_nets(def_path).items():
        for inst, pin in pins:
            pins_of.setdefault(inst, []).append((pin, net))
            if directions.get(masters.get(inst), {}).get(pin) == "OUTPUT":
                driver[net] = inst
    new = {cell["name"] for cell in added}
    register_of = {name.split("$")[0]: name for name in masters if "$" in name}
    cones = {}

    def cone(register):
        base = register.split("$")[0]
        if base not in cones:
            if base not in register_of:
                raise ValueError(f"no register {base} in {def_path}")
            queue = [net for pin, net in pins_of.get(register_of[base], []) if pin == "D"]
            if not queue:
                raise ValueError(f"register {register_of[base]} has no D net in {def_path}")
            found = set()
            while queue:
                name = driver.get(queue.pop())
                if name in new and name not in found:
                    found.add(name)
                    queue += [net for pin, net in pins_of[name] if directions[masters[name]].get(pin) == "INPUT"]
            cones[base] = found or {register_of[base]}
        return cones[base]

    cells = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if len(words) < 3:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            near = set().union(*(cone(register) for register in words[2:]))
            cells.append({"name": words[0], "master": words[1],
                          "x": sum(places[name]["x"] for name in near) / len(near),
                          "y": sum(places[name]["y"] for name in near) / len(near)})
    if not cells:
        raise ValueError(f"{path} lists no cell")
    return cells


def print_kinds(regions, units, matched, kind_of, spares, reach):
    """By region and spare kind: the cells, those that took a freed cell of their function, the spare
    cells needed, the spares within reach of any of the region's cells, and those carried, with the
    stand-ins among them and the farthest distance."""
    counts = {}
    farthest = {}

    def add(region, kind, field, distance=None):
        for key in ((region, kind), (region, "all"), ("all", kind), ("all", "all")):
            counts[key + (field,)] = counts.get(key + (field,), 0) + 1
            if distance is not None:
                farthest[key] = max(farthest.get(key, 0.0), distance)

    name_of = {id(region): name for name, region in regions.items()}
    for name, region in regions.items():
        for cell in region["members"]:
            add(name, KIND_OF_FUNCTION.get(function_of(cell["master"]), "other"), "cells")
        for kind, distance in region.get("reuses", []):
            add(name, kind or "other", "reused", distance)
    for number, _, region, kind in units:
        add(name_of[id(region)], kind, "needed")
        if number in matched:
            spare, distance = matched[number]
            add(name_of[id(region)], kind, "carried", distance)
            if kind_of[spare] != kind:
                add(name_of[id(region)], kind, "stand-in")

    members = {name: region["members"] for name, region in regions.items()}
    members["all"] = [cell for cells in members.values() for cell in cells]
    fields = ("cells", "reused", "needed", "reach", "carried", "stand-in", "unmet")
    print(f"{'region':<18} {'kind':<6}" + "".join(f" {field:>8}" for field in fields) + f" {'farthest':>8}")
    for name in sorted(regions) + ["all"]:
        for kind in [kind for kind, _ in spare_plan.KINDS] + ["other", "all"]:
            if not (counts.get((name, kind, "cells")) or counts.get((name, kind, "needed"))):
                continue
            row = {field: counts.get((name, kind, field), 0) for field in fields}
            row["unmet"] = row["needed"] - row["carried"]
            row["reach"] = "-" if kind in ("other", "all") else sum(
                1 for spare in spares if spare["kind"] == kind
                and any(distance_of(spare, cell) <= reach for cell in members[name]))
            print(f"{name:<18} {kind:<6}" + "".join(f" {row[field]:>8}" for field in fields)
                  + f" {farthest.get((name, kind), 0.0):>8.1f}")


def nearest_module(cell, named):
    best = min(named, key=lambda other: abs(other["x"] - cell["x"]) + abs(other["y"] - cell["y"]))
    return spare_plan.module_of(best["name"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the revision before the functional ECO")
    parser.add_argument("--after", required=True, help="DEF after the functional ECO")
    parser.add_argument("--spares", required=True, help="DEF that holds the spares")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reach", type=float, default=spare_plan.REACH_UM, help="largest distance to a spare, um")
    parser.add_argument("--cells", help="a fix's cells in place of the DEFs' added cells: name, master and the "
                                        "registers whose input cones hold each, a line each")
    parser.add_argument("--kinds", action="store_true", help="each region's cells, spares and carry by kind too")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef")
    lefs = [platform] + arguments.lef
    try:
        _, before, _, _ = spare_plan.read_level(arguments.before, lefs)
        _, after, _, _ = spare_plan.read_level(arguments.after, lefs)
        _, spared, _, _ = spare_plan.read_level(arguments.spares, lefs)
        before_names = {cell["name"] for cell in before}
        after_names = {cell["name"] for cell in after}
        added = [cell for cell in after if cell["name"] not in before_names]
        if arguments.cells:
            added = placed_cells(arguments.cells, arguments.after, after, added, lefs)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    freed = [dict(cell, function=function_of(cell["master"]))
             for cell in before if cell["name"] not in after_names]
    kinds = {master: kind for kind, master in spare_plan.KINDS}
    spares = [dict(cell, kind=kinds[cell["master"]]) for cell in spared
              if cell["name"].startswith(spare_plan.PREFIX) and cell["master"] in kinds]
    drive = {kind: spare_plan.drive_reach(master) for kind, master in spare_plan.KINDS}

    # A freed cell whose site a spare now takes is gone.
    def overlaps(one, other):
        return (one["x"] < other["x"] + other["width"] and other["x"] < one["x"] + one["width"]
                and one["y"] < other["y"] + other["height"] and other["y"] < one["y"] + one["height"])
    spare_bins = {}
    for spare in spares:
        spare_bins.setdefault(spare_plan.bin_of(spare["x"], spare["y"]), []).append(spare)
    taken_sites = [cell for cell in freed
                   if any(overlaps(cell, spare) for spare in spare_bins.get(spare_plan.bin_of(cell["x"], cell["y"]), []))]
    freed = [cell for cell in freed if cell not in taken_sites]
    named = [cell for cell in before if spare_plan.module_of(cell["name"])]
    if not added or not spares:
        print(f"FAIL input: {len(added)} added cells, {len(spares)} spares")
        return 1
    unknown = sorted({function_of(cell["master"]) for cell in added} - set(DECOMPOSITION))
    if unknown:
        print(f"FAIL input: no decomposition for {', '.join(unknown)}")
        return 1

    # Freed cells of the same function first, nearest first
    used = set()
    regions = {}
    longest = 0.0
    units = []
    for cell in sorted(added, key=lambda c: (c["y"], c["x"])):
        region = regions.setdefault(nearest_module(cell, named),
                                    {"cells": 0, "reused": 0, "spares": 0, "unmet": 0, "kinds": {}})
        region["cells"] += 1
        region.setdefault("members", []).append(cell)
        function = function_of(cell["master"])
        choices = [item for item in freed if item["function"] == function and item["name"] not in used
                   and distance_of(item, cell) <= arguments.reach]
        if choices:
            best = min(choices, key=lambda item: distance_of(item, cell))
            used.add(best["name"])
            region["reused"] += 1
            region.setdefault("reuses", []).append((KIND_OF_FUNCTION.get(function), distance_of(best, cell)))
            longest = max(longest, distance_of(best, cell))
            continue
        units += [(len(units) + index, cell, region, kind)
                  for index, kind in enumerate(DECOMPOSITION[function][0].split())]

    # The rest as spare kinds. Each kind is matched as a whole, so a unit takes any spare of its kind
    # within reach that the largest matching leaves it; a weak spare on a long wire then takes a buffer.
    pool = spares + [dict(cell, kind=KIND_OF_FUNCTION.get(cell["function"])) for cell in freed
                     if cell["name"] not in used]
    matched = match(units, pool, arguments.reach)
    kind_of = {item["name"]: item["kind"] for item in pool}
    weak = [(len(units) + index, cell, region, "buf")
            for index, (_, cell, region, kind) in enumerate(
                unit for unit in units if unit[3] != "buf" and unit[0] in matched
                and matched[unit[0]][1] > drive.get(kind_of[matched[unit[0]][0]], 0.0))]
    taken = {name for name, _ in matched.values()}
    matched.update(match([unit for unit in units if unit[3] == "buf"] + weak,
                         [item for item in pool if item["name"] not in taken], arguments.reach))

    # A cell left short takes its spares back and tries its other choices on what is still free.
    taken = {name for name, _ in matched.values()}
    short = {}
    for unit in units + weak:
        if unit[0] not in matched:
            short.setdefault(id(unit[1]), unit[1])
    for cell in short.values():
        mine = [unit for unit in units + weak if unit[1] is cell]
        for unit in mine:
            if unit[0] in matched:
                taken.discard(matched.pop(unit[0])[0])
        function = function_of(cell["master"])
        best = None
        for choice in DECOMPOSITION[function]:
            picked = {}
            for index, kind in enumerate(choice.split()):
                near = [item for item in pool if item["kind"] == kind and item["name"] not in taken
                        and item["name"] not in picked.values() and distance_of(item, cell) <= arguments.reach]
                if near:
                    picked[index] = min(near, key=lambda item: distance_of(item, cell))["name"]
            if best is None or len(picked) > len(best[1]):
                best = (choice.split(), picked)
            if len(picked) == len(choice.split()):
                break
        kinds, picked = best
        region = mine[0][2]
        places = {item["name"]: item for item in pool}
        for unit in mine:
            units.remove(unit) if unit in units else weak.remove(unit)
        for index, kind in enumerate(kinds):
            number = len(units) + len(weak) + 100000 + index + 1000 * len(matched)
            units.append((number, cell, region, kind))
            if index in picked:
                matched[number] = (picked[index], distance_of(places[picked[index]], cell))
                taken.add(picked[index])

    for number, cell, region, kind in units + weak:
        if number in matched:
            region["spares"] += 1
            longest = max(longest, matched[number][1])
        else:
            region["unmet"] += 1
            region["kinds"][kind] = region["kinds"].get(kind, 0) + 1

    print(f"{len(added)} added cells, {len(freed)} freed cells ({len(taken_sites)} more whose sites spares took), "
          f"{len(spares)} spares, reach {arguments.reach} um")
    print(f"{'region':<18} {'cells':>6} {'reused':>7} {'spares':>7} {'unmet':>6}  unmet kinds")
    for name, region in sorted(regions.items()):
        missing = ", ".join(f"{kind} {count}" for kind, count in sorted(region["kinds"].items()))
        print(f"{name:<18} {region['cells']:>6} {region['reused']:>7} {region['spares']:>7} {region['unmet']:>6}  {missing}")
    if arguments.kinds:
        print_kinds(regions, units + weak, matched, kind_of, spares, arguments.reach)
    unmet = sum(region["unmet"] for region in regions.values())
    print(f"farthest cell used {longest:.1f} um; {unmet} spare cells missing")
    print(f"{'PASS' if not unmet else 'FAIL'} carry: the spares within {arguments.reach} um "
          f"{'carry' if not unmet else 'do not carry'} the patch")
    return 1 if unmet else 0


if __name__ == "__main__":
    sys.exit(main())

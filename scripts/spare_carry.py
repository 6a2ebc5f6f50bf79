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
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef")
    lefs = [platform] + arguments.lef
    try:
        _, before, _, _ = spare_plan.read_level(arguments.before, lefs)
        _, after, _, _ = spare_plan.read_level(arguments.after, lefs)
        _, spared, _, _ = spare_plan.read_level(arguments.spares, lefs)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    before_names = {cell["name"] for cell in before}
    after_names = {cell["name"] for cell in after}
    added = [cell for cell in after if cell["name"] not in before_names]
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
        function = function_of(cell["master"])
        choices = [item for item in freed if item["function"] == function and item["name"] not in used
                   and distance_of(item, cell) <= arguments.reach]
        if choices:
            best = min(choices, key=lambda item: distance_of(item, cell))
            used.add(best["name"])
            region["reused"] += 1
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
    unmet = sum(region["unmet"] for region in regions.values())
    print(f"farthest cell used {longest:.1f} um; {unmet} spare cells missing")
    print(f"{'PASS' if not unmet else 'FAIL'} carry: the spares within {arguments.reach} um "
          f"{'carry' if not unmet else 'do not carry'} the patch")
    return 1 if unmet else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Maps a functional ECO's added cells onto a level's spares, as a metal-only change would need them."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402

# Each added function as spare kinds, the first choice first. ASAP7 has no multiplexer, so the spare
# mux is an AO32, which is a 2:1 mux with one product input joined to another. An AND3 serves as an
# AND2 the same way.
DECOMPOSITION = {
    "INV": ["inv"], "BUF": ["buf", "inv inv"], "HB1": ["buf", "inv inv"], "NAND2": ["nand2", "and3 inv"],
    "NOR2": ["nor2", "nand2 inv inv"], "XOR2": ["xor2"], "XNOR2": ["xor2 inv"], "AOI21": ["aoi21"],
    "OAI21": ["oai21"], "AO21": ["aoi21 inv"], "OA21": ["oai21 inv"], "AND2": ["and3", "nand2 inv"],
    "AND3": ["and3", "nand2 inv nor2"], "AND4": ["and3 and3", "nand2 nand2 nor2"], "AND5": ["and3 and3"],
    "OR2": ["nor2 inv"], "OR3": ["nor2 inv nand2"], "OR4": ["nor2 nor2 nand2"],
    "AOI211": ["nor2 inv aoi21"], "OA211": ["oai21 inv nor2"], "AO22": ["mux"], "AO32": ["mux"],
    "AO33": ["mux and3"], "AO332": ["mux mux and3"], "FA": ["xor2 xor2 mux inv inv"], "SDFH": ["flop"],
    "DFFHQN": ["flop"],
}

# A freed cell whose function is a spare kind's serves as that kind too.
KIND_OF_FUNCTION = {"INV": "inv", "BUF": "buf", "AND3": "and3", "NOR2": "nor2", "NAND2": "nand2",
                    "AOI21": "aoi21", "OAI21": "oai21", "XOR2": "xor2", "AO32": "mux", "SDFH": "flop"}


def function_of(master):
    base = spare_plan.master_function(master)
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", base)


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
    kinds = {master: kind for kind, master, _ in spare_plan.GROUP}
    spares = [dict(cell, kind=kinds[cell["master"]]) for cell in spared
              if cell["name"].startswith(spare_plan.PREFIX) and cell["master"] in kinds]
    named = [cell for cell in before if spare_plan.module_of(cell["name"])]
    if not added or not spares:
        print(f"FAIL input: {len(added)} added cells, {len(spares)} spares")
        return 1
    unknown = sorted({function_of(cell["master"]) for cell in added} - set(DECOMPOSITION))
    if unknown:
        print(f"FAIL input: no decomposition for {', '.join(unknown)}")
        return 1

    # Freed cells of the same function first, then each choice of kinds, nearest first
    pool = spares + [dict(cell, kind=KIND_OF_FUNCTION.get(cell["function"])) for cell in freed]
    used = set()
    regions = {}
    longest = 0.0
    for cell in sorted(added, key=lambda c: (c["y"], c["x"])):
        region = regions.setdefault(nearest_module(cell, named),
                                    {"cells": 0, "reused": 0, "spares": 0, "unmet": 0, "kinds": {}})
        region["cells"] += 1
        function = function_of(cell["master"])

        def nearest(candidates, taken):
            choices = [item for item in candidates if item["name"] not in used and item["name"] not in taken]
            if not choices:
                return None
            best = min(choices, key=lambda item: abs(item["x"] - cell["x"]) + abs(item["y"] - cell["y"]))
            distance = abs(best["x"] - cell["x"]) + abs(best["y"] - cell["y"])
            return (best["name"], distance) if distance <= arguments.reach else None

        found = nearest([item for item in freed if item["function"] == function], set())
        if found:
            used.add(found[0])
            region["reused"] += 1
            longest = max(longest, found[1])
            continue
        best_plan = None
        for choice in DECOMPOSITION[function]:
            taken = {}
            missing = []
            for kind in choice.split():
                found = nearest([item for item in pool if item["kind"] == kind], taken)
                if found:
                    taken[found[0]] = found[1]
                else:
                    missing.append(kind)
            if best_plan is None or len(missing) < len(best_plan[1]):
                best_plan = (taken, missing)
            if not missing:
                break
        taken, missing = best_plan
        used.update(taken)
        region["spares"] += len(taken)
        longest = max([longest] + list(taken.values()))
        region["unmet"] += len(missing)
        for kind in missing:
            region["kinds"][kind] = region["kinds"].get(kind, 0) + 1

    print(f"{len(added)} added cells, {len(freed)} freed cells, {len(spares)} spares, reach {arguments.reach} um")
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

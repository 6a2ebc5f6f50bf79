#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Floorplan targets, from the specification's Floorplan section
TARGETS = {
    "mxu_tile": {
        "aspect": (1.5, 1.9),
        "utilization_pct": (40.0, 60.0),
        "utilization_over": "core",
        "macro_count": 12,
        "macro_masters": ("fakeram7_256x32", "fakeregfile_64x64"),
        "macro_row": "north",
        "macro_orient": ("N", "FN"),
        "macro_channel_um": 4.0,
        "wide_prefixes": ("sp_", "wb_", "dr_"),
        "wide_edge": "south",
        "side_ports": ("core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in", "scan_out", "ctl_"),
        "side_edge": "west",
        "side_band": "south_third",
        "scan_chains": 8,
        "max_layer": "M6",
    },
    "mxu_cluster": {
        "aspect": (1.8, 2.2),
        "utilization_pct": (1.0, 70.0),
        "utilization_over": "rows",
        "macro_count": 8,
        "macro_masters": ("mxu_tile",),
        "macro_row": "two_rows",
        "macro_orient": ("N", "FS"),
        "macro_channel_um": 0.0,
        "max_channel_um": 12.0,
        "wide_prefixes": ("act_", "wgt_", "out_"),
        "wide_edge": "south",
        "side_ports": ("core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "apb_", "scan_en", "test_mode", "scan_in", "scan_out"),
        "side_edge": "west",
        "side_band": None,
        "scan_chains": 4,
        "max_layer": "M7",
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Stream pin order at the cluster's south edge
def stream_order():
    names = []
    for prefix, width in (("act", 32), ("wgt", 64), ("out", 64)):
        names += [f"{prefix}_tdata[{bit}]" for bit in range(width)]
        names += [f"{prefix}_tvalid", f"{prefix}_tlast", f"{prefix}_tready"]
    return names


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    text = open(path, errors="replace").read()
    design = {"components": [], "pins": [], "rows": [], "scanchains": 0}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError("no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA line")
    design["die"] = tuple(float(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"].append({
            "name": words[1],
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        design["pins"].append({
            "name": words[1].replace("\\", ""),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layer": layer.group(1) if layer else None,
        })

    chains = re.search(r"^SCANCHAINS\s+(\d+)", text, re.M)
    design["scanchains"] = int(chains.group(1)) if chains else 0
    return design


def report(title, results):
    """Prints each (name, passed, detail) and a count, and returns the exit status."""
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = sum(1 for result in results if not result[1])
    print(f"{title}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check(level, design, settings, sizes):
    target = TARGETS[level]
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    # Outline
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    aspect = width / height
    low, high = target["aspect"]
    record("aspect", low <= aspect <= high, f"{width:.1f} x {height:.1f} um, {aspect:.2f}:1, wanted {low} to {high}")

    # Utilization over the core rows
    if not design["rows"]:
        record("utilization", False, "no rows in the DEF")
    else:
        core_x0 = min(row[0] for row in design["rows"])
        core_x1 = max(row[2] for row in design["rows"])
        core_y0 = min(row[1] for row in design["rows"])
        row_height = sizes.get("__row_height__", 0.27)
        core_y1 = max(row[1] for row in design["rows"]) + row_height
        core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
        counted = [component for component in design["components"]
                   if not component["master"].startswith(("FILLER", "DECAP"))]
        # The top's rows cover only the strip, so its utilization counts standard cells over the rows.
        if target["utilization_over"] == "rows":
            core_area = sum((row[2] - row[0]) * row_height * row[3] for row in design["rows"])
            counted = [component for component in counted if component["master"] not in target["macro_masters"]]
        unknown = sorted({component["master"] for component in counted if component["master"] not in sizes})
        used = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                   for component in counted if component["master"] in sizes)
        percent = 100.0 * used / core_area
        low, high = target["utilization_pct"]
        detail = f"{percent:.1f}% of a {core_area:.0f} um2 core, wanted {low} to {high}"
        if unknown:
            record("utilization", False, detail + f"; masters without a size: {', '.join(unknown[:5])}")
        else:
            record("utilization", low <= percent <= high, detail)

    # Placement status
    unplaced = [component["name"] for component in design["components"] if component["status"] == "UNPLACED"]
    record("placed", not unplaced, f"{len(unplaced)} instances unplaced")

    # Macros
    macros = [component for component in design["components"] if component["master"] in target["macro_masters"]]
    record("macro_count", len(macros) == target["macro_count"], f"{len(macros)} macros, wanted {target['macro_count']}")
    bad_orient = [f"{macro['name']} {macro['orient']}" for macro in macros if macro["orient"] not in target["macro_orient"]]
    record("macro_orientation", not bad_orient, "; ".join(bad_orient) or f"all in {target['macro_orient']}")
    fixed = [macro["name"] for macro in macros if macro["status"] != "FIXED"]
    record("macro_fixed", not fixed, f"{len(fixed)} macros not FIXED")

    boxes = []
    for macro in macros:
        macro_width, macro_height = sizes.get(macro["master"], (0.0, 0.0))
        boxes.append((macro["x"], macro["y"], macro["x"] + macro_width, macro["y"] + macro_height, macro))
    inside = all(box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1 for box in boxes)
    record("macro_inside", inside and bool(boxes), "every macro inside the die" if inside else "a macro lies outside the die")

    if target["macro_row"] == "north" and boxes:
        tops = [box[3] for box in boxes]
        flush = all(abs(top - y1) < 2.0 for top in tops)
        record("macro_row_north", flush, f"macro tops {min(tops):.2f} to {max(tops):.2f} um, die top {y1:.2f}")
        order = sorted(boxes, key=lambda box: box[0])
        expected = []
        for pair in range(len(order) // 3):
            expected += [("fakeram7_256x32", 2 * pair), ("fakeram7_256x32", 2 * pair + 1), ("fakeregfile_64x64", pair)]
        found = []
        for box in order:
            numbers = re.findall(r"\d+", box[4]["name"])
            found.append((box[4]["master"], int(numbers[0]) if numbers else -1))
        record("macro_column_order", found == expected, " ".join(f"{master[:8]}{index}" for master, index in found))
        gaps = [order[index + 1][0] - order[index][2] for index in range(len(order) - 1)]
        minimum = target["macro_channel_um"]
        record("macro_channels", all(gap >= minimum for gap in gaps),
               f"channels {min(gaps):.2f} to {max(gaps):.2f} um, wanted at least {minimum}" if gaps else "no channels")

    if target["macro_row"] == "two_rows" and boxes:
        middle = (y0 + y1) / 2
        north = sorted([box for box in boxes if box[1] > middle], key=lambda box: box[0])
        south = sorted([box for box in boxes if box[1] <= middle], key=lambda box: box[0])
        record("tile_rows", len(north) == 4 and len(south) == 4, f"{len(north)} north, {len(south)} south")
        mirrored = all(box[4]["orient"] in ("FS", "S") for box in south) and all(box[4]["orient"] in ("N", "FN") for box in north)
        record("tile_south_row_mirrored", mirrored, " ".join(box[4]["orient"] for box in south))
        gaps = []
        for row in (north, south):
            gaps += [row[index + 1][0] - row[index][2] for index in range(len(row) - 1)]
        limit = target["max_channel_um"]
        record("tile_channels", bool(gaps) and all(0 <= gap <= limit for gap in gaps),
               f"channels {min(gaps):.2f} to {max(gaps):.2f} um, at most {limit}" if gaps else "no channels")

    # Pins
    pins = design["pins"]
    unplaced_pins = [pin["name"] for pin in pins if pin["x"] is None]
    record("pins_placed", not unplaced_pins, f"{len(unplaced_pins)} pins unplaced")
    placed_pins = [pin for pin in pins if pin["x"] is not None]

    wide = [pin for pin in placed_pins if pin["name"].startswith(target["wide_prefixes"])]
    off_edge = [pin["name"] for pin in wide if edge_of(pin, design["die"]) != target["wide_edge"]]
    record("wide_pins_edge", bool(wide) and not off_edge, f"{len(wide)} pins, {len(off_edge)} off the {target['wide_edge']} edge")

    side = [pin for pin in placed_pins if pin["name"].startswith(target["side_ports"])]
    off_side = [pin["name"] for pin in side if edge_of(pin, design["die"]) != target["side_edge"]]
    record("side_pins_edge", bool(side) and not off_side, f"{len(side)} pins, {len(off_side)} off the {target['side_edge']} edge")
    if target["side_band"] == "south_third" and side:
        outside = [pin["name"] for pin in side if pin["y"] > y0 + height / 3.0]
        record("side_pins_south_third", not outside, f"{len(outside)} pins above the southern third")

    if level == "mxu_cluster":
        order = [name for name in stream_order()]
        by_name = {pin["name"]: pin for pin in placed_pins}
        missing = [name for name in order if name not in by_name]
        xs = [by_name[name]["x"] for name in order if name in by_name]
        monotonic = all(xs[index] < xs[index + 1] for index in range(len(xs) - 1))
        record("stream_pin_order", not missing and monotonic, f"{len(missing)} missing, order {'kept' if monotonic else 'broken'}")
    else:
        south = sorted([pin for pin in wide], key=lambda pin: pin["x"])
        groups = [pin["name"].split("_")[0] for pin in south]
        sequence = [group for index, group in enumerate(groups) if index == 0 or group != groups[index - 1]]
        record("wide_pin_groups", sequence == ["sp", "wb", "dr"], "west to east: " + " ".join(sequence))
        act = sorted([pin for pin in wide if pin["name"].startswith("sp_act[")], key=lambda pin: pin["x"])
        bits = [int(re.search(r"\[(\d+)\]", pin["name"]).group(1)) for pin in act]
        record("spine_bit_order", bits == list(range(len(bits))) and len(bits) == 32, f"{len(bits)} activation pins")

    # Layers
    limit = LAYER_ORDER.index(target["max_layer"])
    high_pins = [pin["name"] for pin in placed_pins if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > limit]
    record("pin_layers", not high_pins, f"{len(high_pins)} pins above {target['max_layer']}")
    max_layer = settings.get("MAX_ROUTING_LAYER")
    record("max_routing_layer", max_layer == target["max_layer"], f"MAX_ROUTING_LAYER = {max_layer}")

    # Scan
    scan_inputs = [pin for pin in pins if re.match(r"scan_in\[\d+\]$", pin["name"])]
    scan_outputs = [pin for pin in pins if re.match(r"scan_out\[\d+\]$", pin["name"])]
    chains = target["scan_chains"]
    record("scan_ports", len(scan_inputs) == chains and len(scan_outputs) == chains,
           f"{len(scan_inputs)} scan inputs, {len(scan_outputs)} outputs, wanted {chains}")
    if design["scanchains"]:
        record("scan_chains", design["scanchains"] == chains, f"{design['scanchains']} chains in the DEF")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF files or globs")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    for pattern in arguments.lef:
        found = glob.glob(pattern)
        if not found:
            return report("floorplan", [("lef", False, f"{pattern} matches nothing")])
        lefs += found

    try:
        sizes = read_lef_sizes(lefs)
        design = read_def(arguments.def_path)
        settings = read_settings(arguments.config)
    except (OSError, ValueError) as error:
        return report("floorplan", [("input", False, str(error))])

    return report("floorplan", check(arguments.level, design, settings, sizes))


if __name__ == "__main__":
    sys.exit(main())

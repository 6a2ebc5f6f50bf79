#!/usr/bin/env python3
"""Holds a level's final DEF to the layout targets that sign-off does not measure."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

# Targets from the specification's Floorplan and Timing sections
SLVT_LIMIT_PCT = 32.0
HOLD_LIMIT_PCT = 8.0

# The tile's band is the outline's in the locked limits, 51% to 53% about the specification's 52%.
# The top has no target, so its figure is only reported.
LEVELS = {
    "mxu_tile": {
        "utilization_pct": (51.0, 53.0),
        "floorplan_items": ("pins_placed", "macro_channels", "wide_pins_edge", "side_pins_edge",
                            "side_pins_south_third", "wide_pin_groups", "spine_bit_order"),
    },
    "mxu_cluster": {
        "utilization_pct": None,
        "floorplan_items": ("pins_placed", "tile_channels", "wide_pins_edge", "side_pins_edge",
                            "stream_pin_order"),
    },
}

# Every count and area takes the standard cells without fill, decap and taps, that is without the LEF
# classes CORE SPACER (fill and decap in ASAP7), CORE WELLTAP and ENDCAP and without masters named
# DECAP*. Macros are the LEF class BLOCK. A cell is SLVT if its master ends in _SL.
NOT_CELL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
NOT_CELL_PREFIXES = ("DECAP",)

# The hold repair names each buffer it inserts hold<N>, as the flow's route report counts them.
HOLD_NAME = re.compile(r"(?:^|/)hold\d+$")


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        section = None
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                # Only a bare name opens a section. A macro's own SITE line and the MACRO lines of
                # PROPERTYDEFINITIONS end in a semicolon.
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    section, name = words[0], words[1]
                    if section == "MACRO":
                        macros[name] = {"size": None, "class": ""}
                elif section and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    section = None
                elif section and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if section == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
                elif section == "MACRO" and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
    return macros, sites


def read_rows(path):
    rows = []
    scale = None
    pattern = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW"):
                match = pattern.match(line)
                if not match:
                    raise ValueError(f"unparsed ROW line: {line.strip()}")
                site = match.group(1)
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
                rows.append((site, x, y, count_x, count_y, step_x, step_y))
            elif line.startswith("COMPONENTS"):
                break
    if scale is None:
        raise ValueError("no UNITS line")
    return rows, scale


def core_box(rows, scale, sites, blocks):
    """Bounding box of the rows and the macros, because the rows stop at every macro."""
    if not rows:
        raise ValueError("no rows in the DEF")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"site {site} has no LEF view")
        width, height = sites[site]
        boxes.append((x / scale, y / scale,
                      (x + (count_x - 1) * step_x) / scale + width,
                      (y + (count_y - 1) * step_y) / scale + height))
    boxes += blocks
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def measure(level, def_path, lef_paths):
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    macros, sites = read_lefs(lef_paths)
    design = check_floorplan.read_def(def_path)
    rows, scale = read_rows(def_path)

    # Sort the instances
    unknown = sorted({component["master"] for component in design["components"]
                      if macros.get(component["master"], {}).get("size") is None})
    cells = []
    blocks = []
    for component in design["components"]:
        view = macros.get(component["master"])
        if view is None or view["size"] is None:
            continue
        if view["class"].startswith("BLOCK"):
            blocks.append(component)
        elif not (view["class"].startswith(NOT_CELL_CLASSES) or component["master"].startswith(NOT_CELL_PREFIXES)):
            cells.append(component)

    def area(component):
        width, height = macros[component["master"]]["size"]
        return width * height

    if unknown:
        record("lef", False, f"{len(unknown)} masters have no LEF view: {', '.join(unknown[:5])}")
        missing = "not measured, because some masters have no LEF view"
        for name in ("utilization", "slvt_share", "hold_buffer_area"):
            record(name, False, missing)
    else:
        cell_area = sum(area(cell) for cell in cells)

        # Cells and macros over the core
        block_boxes = []
        for block in blocks:
            width, height = macros[block["master"]]["size"]
            if block["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            if block["x"] is not None:
                block_boxes.append((block["x"], block["y"], block["x"] + width, block["y"] + height))
        unplaced = [block["name"] for block in blocks if block["x"] is None]
        try:
            if unplaced:
                raise ValueError(f"macro {unplaced[0]} is not placed")
            x0, y0, x1, y1 = core_box(rows, scale, sites, block_boxes)
        except ValueError as error:
            record("utilization", False, f"not measured: {error}")
        else:
            core_area = (x1 - x0) * (y1 - y0)
            block_area = sum(area(block) for block in blocks)
            percent = 100.0 * (cell_area + block_area) / core_area
            detail = (f"{percent:.1f}% ({cell_area:.1f} um2 of cells and {block_area:.1f} um2 of macros "
                      f"over a {x1 - x0:.2f} x {y1 - y0:.2f} um core; fill, decap and taps not counted)")
            band = LEVELS[level]["utilization_pct"]
            if band is None:
                record("utilization", True, detail + ", reported only")
            else:
                record("utilization", band[0] <= percent <= band[1], detail + f", limit {band[0]} to {band[1]}%")

        # SLVT share
        slvt = sum(1 for cell in cells if cell["master"].endswith("_SL"))
        if cells:
            percent = 100.0 * slvt / len(cells)
            record("slvt_share", percent <= SLVT_LIMIT_PCT,
                   f"{percent:.1f}% ({slvt} of {len(cells)} cells; SLVT if the master ends in _SL, "
                   f"fill, decap, taps and macros not counted), limit {SLVT_LIMIT_PCT}%")
        else:
            record("slvt_share", False, "not measured: no standard cells")

        # Hold-buffer area share
        hold = [cell for cell in cells if HOLD_NAME.search(cell["name"])]
        hold_area = sum(area(cell) for cell in hold)
        if not hold:
            record("hold_buffer_area", False, "not measured: no instance is named hold<N>")
        else:
            percent = 100.0 * hold_area / cell_area
            record("hold_buffer_area", percent <= HOLD_LIMIT_PCT,
                   f"{percent:.2f}% ({len(hold)} cells named hold<N>, {hold_area:.1f} of {cell_area:.1f} um2 "
                   f"of standard cells), limit {HOLD_LIMIT_PCT}%")

    # Channels and pins, from the floorplan check
    sizes = {name: view["size"] for name, view in macros.items() if view["size"] is not None}
    # The flow settings only feed the floorplan check's layer item, which is not taken here.
    floorplan = {name: (passed, detail) for name, passed, detail in check_floorplan.check(level, design, {}, sizes)}
    for name in LEVELS[level]["floorplan_items"]:
        if name not in floorplan:
            record(name, False, "not measured by the floorplan check")
        elif name.endswith("channels") and unknown:
            record(name, False, "not measured, because some masters have no LEF view")
        else:
            record(name, *floorplan[name])
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF files or globs")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = []
    for pattern in [os.path.join(platform, "*.lef")] + arguments.lef:
        found = sorted(glob.glob(pattern))
        if not found:
            return check_floorplan.report("targets", [("input", False, f"{pattern} matches nothing")])
        lefs += found

    try:
        results = measure(arguments.level, arguments.def_path, lefs)
    except (OSError, ValueError) as error:
        return check_floorplan.report("targets", [("input", False, str(error))])
    return check_floorplan.report("targets", results)


if __name__ == "__main__":
    sys.exit(main())

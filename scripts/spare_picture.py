#!/usr/bin/env python3
"""Draws a level's macros, logic cells and spare groups from its DEF, as a PNG."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402

# Spares are drawn larger than they are, so that a group shows at the level's scale.
SPARE_MARK_UM = 1.2

# Name, layer, colour and the viewer's fill pattern (0 solid, 1 hollow, 5 hatched)
LAYERS = (
    ("outline", 1, "#404040", 0),
    ("macros", 2, "#3050a0", 0),
    ("logic", 3, "#909090", 0),
    ("keep_outs", 4, "#c08040", 5),
    ("spares", 5, "#ff2020", 0),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(spare_plan.LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef")
    design, cells, blocks, _ = spare_plan.read_level(arguments.def_path, [platform] + arguments.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.level)
    index = {name: layout.layer(number, 0) for name, number, _, _ in LAYERS}

    def box(layer, x0, y0, x1, y1):
        top.shapes(index[layer]).insert(db.DBox(x0, y0, x1, y1))

    x0, y0, x1, y1 = design["die"]
    frame = (x1 - x0) / 500
    for edge in ((x0, y0, x1, y0 + frame), (x0, y1 - frame, x1, y1), (x0, y0, x0 + frame, y1), (x1 - frame, y0, x1, y1)):
        box("outline", *edge)
    for block in blocks:
        box("macros", block["x"], block["y"], block["x"] + block["width"], block["y"] + block["height"])
    for x0, y0, x1, y1 in spare_plan.keep_outs(arguments.level, design, blocks):
        box("keep_outs", max(x0, design["die"][0]), max(y0, design["die"][1]),
            min(x1, design["die"][2]), min(y1, design["die"][3]))
    for cell in cells:
        if cell["name"].startswith(spare_plan.PREFIX):
            half = SPARE_MARK_UM / 2
            centre_x = cell["x"] + cell["width"] / 2
            centre_y = cell["y"] + cell["height"] / 2
            box("spares", centre_x - half, centre_y - half, centre_x + half, centre_y + half)
        else:
            box("logic", cell["x"], cell["y"], cell["x"] + cell["width"], cell["y"] + cell["height"])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for name, number, color, pattern in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = design["die"]
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)
    print(f"spare picture: {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

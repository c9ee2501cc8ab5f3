#!/usr/bin/env python3
"""Picture of a metal-only revision: the base layout, faint, with the metal
and via shapes that the revision adds or removes drawn over it.

Usage: image_metal.py BASE.gds NEW.gds OUT.png [--size PIXELS]

The difference is the XOR of the two flat layouts on every layer from V1 up,
the layers that a metal-only change may alter; it fails when none differs.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit's GDS: (layer, datatype) of V1 to M6
CHANGED_LAYERS = [(21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0), (60, 0)]
BASE_LAYERS = {(100, 0): "#c8c8c8", (40, 0): "#b8c8e8", (50, 0): "#d8c0e0"}
DIFFERENCE = (1000, 0)


def fail(message):
    print(f"FAIL image: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--size", type=int, default=1400)
    options = parser.parse_args()

    base, base_top = read(options.base)
    new, new_top = read(options.new)

    # Shapes that differ, merged over the routing layers
    difference = db.Region()
    for layer, datatype in CHANGED_LAYERS:
        regions = []
        for layout, top in ((base, base_top), (new, new_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        difference += regions[0] ^ regions[1]
    if difference.is_empty():
        fail("no routing layer differs between the two layouts")
    # Widen the thin wires so that they show at the picture's scale
    shown = difference.sized(300)

    index = base.layer(*DIFFERENCE)
    base_top.shapes(index).insert(shown)

    view = lay.LayoutView()
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(base)
    view.cellview(cellview).cell = view.cellview(cellview).layout().top_cells()[0]
    view.max_hier()
    layout = view.cellview(cellview).layout()
    for (layer, datatype), colour in list(BASE_LAYERS.items()) + [(DIFFERENCE, "#e0301e")]:
        if layout.find_layer(layer, datatype) is None:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if (layer, datatype) == DIFFERENCE else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = base_top.bbox()
    height = int(options.size * box.height() / box.width())
    view.save_image(options.out, options.size, height)
    print(f"image: {options.out}, {difference.count()} differing shapes on V1 to M6")


if __name__ == "__main__":
    main()

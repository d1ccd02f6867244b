#!/usr/bin/env python3
"""Layout picture of a GDS, without the power grid."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers of the signal metals drawn
METALS = {
    "M2": (20, 0),
    "M3": (30, 0),
    "M4": (40, 0),
    "M5": (50, 0),
    "M6": (60, 0),
    "M7": (70, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--top-layer", default="M7", help="highest metal drawn")
    options = parser.parse_args()

    print(f"picture: reading {options.gds}")
    view = lay.LayoutView()
    index = view.load_layout(options.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    if top is None:
        sys.exit("picture: the GDS has no top cell")
    box = top.dbbox()
    height = max(1, int(options.width * box.height() / box.width()))

    # show the signal metals up to the top layer and hide the rest, the grid above it too
    drawn = [name for name in METALS if int(name[1:]) <= int(options.top_layer[1:])]
    wanted = {METALS[name] for name in drawn}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = (node.source_layer, node.source_datatype) in wanted
        layers.next()
    view.set_config("background-color", "#101010")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-font", "0")
    view.max_hier()
    view.zoom_box(box)
    view.save_image(options.out, options.width, height)
    print(f"picture: wrote {options.out}, {options.width} x {height}, metals {' '.join(drawn)}, "
          f"{box.width():.1f} x {box.height():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

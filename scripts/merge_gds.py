#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts"""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells, macros and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    options = parser.parse_args()

    # Read the DEF with the platform's layer map. The technology names its
    # LEF relative to the flow's folder, so the LEF paths are given here.
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    config = load.lefdef_config
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.abspath(path) for path in [options.tech_lef] + options.lef]
    layout = db.Layout()
    print(f"gds: reading {options.def_file}")
    layout.read(options.def_file, load)
    top = layout.top_cell()
    design = top.name

    # Give the design's own via cells its name, so that they never meet those
    # of a block of the same name
    macros = macro_names(options.lef)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in macros:
            cell.name = f"{design}_{cell.name}"

    # Empty the cells that the LEF made, then take their layouts from the
    # GDS files. A later file replaces a cell of the same name whole.
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in options.gds:
        print(f"gds: merging {path}")
        layout.read(path, merge)

    # Keep only the design's own tree
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Draw the design's pins as metal too. The reader puts them on the pin
    # layers of the map alone, where the wires of a level above would end short.
    drawn = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.match(r"\s*(\w+)(\.PIN)?\s*:\s*(\d+)/(\d+)", line)
        if match:
            name, pin, number, datatype = match.groups()
            drawn.setdefault(name, {})["pin" if pin else "metal"] = (int(number), int(datatype))
    copied = 0
    for name, layers in sorted(drawn.items()):
        if "pin" not in layers or "metal" not in layers:
            continue
        pins = layout.find_layer(*layers["pin"])
        if pins is None:
            continue
        metal = layout.layer(*layers["metal"])
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes of {design} drawn as metal")

    # Every placed cell needs a layout, but for the listed black boxes
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} stays a black box")
            else:
                empty.append(cell.name)
    if empty:
        print(f"gds: no layout for {', '.join(sorted(empty))}", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(options.out, save)
    print(f"gds: wrote {options.out} with {len(top.called_cells())} cells under {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

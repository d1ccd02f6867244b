#!/usr/bin/env python3
# Routed layout picture of one level

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Metal layers of the kit's GDS, bottom to top: name, GDS layer, colour
METALS = [
    ("M1", 19, 0x5B6E8C),
    ("M2", 20, 0x3F7FD0),
    ("M3", 30, 0x3AA35B),
    ("M4", 40, 0xD24B3E),
    ("M5", 50, 0xE3B23C),
    ("M6", 60, 0xA24FC2),
    ("M7", 70, 0x2DB3B0),
    ("M8", 80, 0x7A7A7A),
    ("M9", 90, 0x404040),
]

# Own drawing layers, above the kit's numbers
FRAME = (1001, 0x101010)
LABEL = (1002, 0x101010)


class PictureError(Exception):
    pass


def glyphs(font, cap_height, words, height, dbu):
    """Text as polygons in database units. The font has capitals alone."""
    return font.text(words.upper(), dbu, height / cap_height)


def main_picture(options):
    layout = db.Layout()
    layout.read(str(options.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PictureError(f"{options.gds} has {len(tops)} top cells, one expected")
    design = tops[0]
    dbu = layout.dbu
    outline = design.dbbox()

    # Only the named metals are drawn, and each must hold shapes
    drawn = [metal for metal in METALS if metal[0] in options.layers.split(",")]
    if len(drawn) != len(options.layers.split(",")):
        raise PictureError(f"unknown layer in {options.layers}")
    for name, number, _ in drawn:
        index = layout.find_layer(number, 0)
        if index is None or db.Region(design.begin_shapes_rec(index)).is_empty():
            raise PictureError(f"{name} ({number}/0) holds no shape in {design.name}")

    # Detail window, clipped and magnified to the panel's height
    x0, y0, x1, y1 = (float(word) for word in options.detail.split(","))
    window = db.DBox(x0, y0, x1, y1)
    if not outline.contains(window.p1) or not outline.contains(window.p2):
        raise PictureError(f"detail window {window} lies outside {design.name} ({outline})")
    clipped = layout.cell(layout.clip(design.cell_index(), window.to_itype(dbu)))
    gap = max(outline.width() * 0.04, outline.height() * 0.12)
    magnify = outline.height() / window.height()
    unit = (outline.width() + gap + window.width() * magnify) / 100
    detail_left = outline.right + gap
    picture = layout.create_cell("PICTURE")
    picture.insert(db.DCellInstArray(design.cell_index(), db.DTrans()))
    place = db.DCplxTrans(magnify, 0, False, detail_left - window.left * magnify, outline.bottom - window.bottom * magnify)
    picture.insert(db.DCellInstArray(clipped.cell_index(), place))
    detail = place * window

    # Frames round both panels and round the window in the full view
    frame = picture.shapes(layout.layer(FRAME[0], 0))
    line = unit * 0.12
    for box in (outline, window, detail):
        ring = db.Region(box.enlarged(line, line).to_itype(dbu)) - db.Region(box.to_itype(dbu))
        frame.insert(ring)
    for corner in ((window.right, window.top, detail.left, detail.top),
                   (window.right, window.bottom, detail.left, detail.bottom)):
        path = db.DPath([db.DPoint(corner[0], corner[1]), db.DPoint(corner[2], corner[3])], line * 0.6)
        frame.insert(path.to_itype(dbu))

    # Scale bars under the panels, the legend below them
    font = db.TextGenerator.default_generator()
    cap_height = font.text("X", dbu, 1.0).bbox().height() * dbu
    label = picture.shapes(layout.layer(LABEL[0], 0))
    row = unit * 2.2
    y = outline.bottom - row * 1.6
    short = max(step for step in (0.5, 1, 2, 5, 10) if step <= max(0.5, window.width() / 4))
    long = max(step for step in (5, 10, 20, 50, 100, 200) if step <= max(5, outline.width() / 5))
    for length, left, scale in ((long, outline.right - long, 1.0), (short, detail.right - short * magnify, magnify)):
        words = f"{length:g} um"
        bar = db.DBox(left, y - line, left + length * scale, y + line)
        label.insert(bar.to_itype(dbu))
        text = glyphs(font, cap_height, words, row * 0.75, dbu)
        width = text.bbox().width() * dbu
        text.move(round((left - row * 0.4 - width) / dbu), round((y - row * 0.375) / dbu))
        label.insert(text)
    y -= row * 1.8
    x = outline.left
    for name, number, _ in drawn:
        swatch = db.DBox(x, y - row / 2, x + row * 1.4, y + row / 2)
        picture.shapes(layout.layer(number, 0)).insert(swatch.to_itype(dbu))
        text = glyphs(font, cap_height, name, row * 0.75, dbu)
        text.move(round((swatch.right + row * 0.4) / dbu), round((y - row * 0.375) / dbu))
        label.insert(text)
        x = swatch.right + row * 0.4 + text.bbox().width() * dbu + row
    title = glyphs(font, cap_height, f"{design.name}, {options.caption}", row * 0.75, dbu)
    title.move(round(outline.left / dbu), round((outline.top + row * 0.6) / dbu))
    label.insert(title)

    # Draw the metals bottom to top, each solid over the one below
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.active_cellview().cell = picture
    view.clear_layers()
    for _, number, colour in drawn:
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for number, colour in (FRAME, LABEL):
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    margin = row
    box = db.DBox(outline.left - margin, y - row * 1.2, detail.right + margin, outline.top + row * 1.6)
    height = max(1, round(options.width * box.height() / box.width()))
    view.save_image_with_options(str(options.out), options.width, height, 1, 3, 0, box, False)
    print(f"picture: {design.name} from {options.gds}, {', '.join(m[0] for m in drawn)}, "
          f"detail {window} at {magnify:.1f} times", flush=True)
    print(f"picture: wrote {options.out}, {options.width} x {height} pixels", flush=True)


# Self-test

def write_case(path, layers, cells=1):
    layout = db.Layout()
    layout.dbu = 0.001
    for index in range(cells):
        top = layout.create_cell(f"top{index}")
        for number in layers:
            top.shapes(layout.layer(number, 0)).insert(db.Box(0, 0, 40000, 60000 if number == 19 else 200))
    layout.write(str(path))


def self_test():
    """The good case must pass; an empty layer, two top cells and a window outside must fail."""
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        write_case(folder / "good.gds", [19, 20])
        write_case(folder / "no_m2.gds", [19])
        write_case(folder / "two_tops.gds", [19, 20], cells=2)
        cases = [
            ("good layout", "good.gds", "10,10,20,20", 0),
            ("layer without shapes", "no_m2.gds", "10,10,20,20", 1),
            ("two top cells", "two_tops.gds", "10,10,20,20", 1),
            ("window outside", "good.gds", "30,50,50,70", 1),
            ("missing GDS", "absent.gds", "10,10,20,20", 1),
        ]
        for name, gds, window, expected in cases:
            command = [sys.executable, __file__, "--gds", str(folder / gds), "--layers", "M1,M2",
                       "--detail", window, "--caption", "test", "--width", "200", "--out", str(folder / "picture.png")]
            result = subprocess.run(command, capture_output=True, text=True)
            reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            outcome = "fails" if result.returncode else "passes"

            # A bad case must be refused with a reason, not by a crash
            if (result.returncode != 0) != bool(expected) or (expected and not reason):
                failed += 1
                print(f"picture: self-test {name} {outcome}, exit {result.returncode}, which is wrong")
                print(result.stdout + result.stderr)
            else:
                print(f"picture: self-test {name} {outcome} as it must" + (f" ({reason[0]})" if reason else ""))
    print("picture: self-test " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Routed layout picture of one level, from its final GDS.")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6", help="metals drawn, bottom to top")
    parser.add_argument("--detail", default="53,83,59,89", help="detail window x0,y0,x1,y1 in um")
    parser.add_argument("--caption", default="final layout", help="words after the design's name")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--self-test", action="store_true", help="run the script on small cases of its own")
    options = parser.parse_args()
    if options.self_test:
        return self_test()

    try:
        if options.gds is None or options.out is None:
            raise PictureError("--gds and --out are required")
        if not options.gds.is_file():
            raise PictureError(f"no GDS at {options.gds}")
        main_picture(options)
    except (PictureError, OSError, ValueError, RuntimeError) as error:
        print(f"FAIL picture: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Floorplan pictures of the top and the partition

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# DEF orientations as KLayout rotations and mirrors
ORIENT = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}

# Drawing classes, bottom to top: layer number, fill, frame, hollow
STYLE = {
    "die": (1, 0xECECEC, 0x9A9A9A, False),
    "rows": (2, 0xD4E7C2, 0xD4E7C2, False),
    "top straps": (3, 0xC9B79C, 0xC9B79C, False),
    "partition": (4, 0xC8DBF1, 0x2B5D95, False),
    "partition rows": (5, 0xD4E7C2, 0xD4E7C2, False),
    "M5 straps": (6, 0xA3B7CE, 0xA3B7CE, False),
    "M6 straps": (7, 0xB3C5DA, 0xB3C5DA, False),
    "sram": (8, 0x6A4C9C, 0xD8CFEA, False),
    "pins": (9, 0xE8590C, 0xE8590C, False),
    "outline": (10, 0x303030, 0x303030, True),
    "thin outline": (11, 0x707070, 0x707070, True),
    "label": (12, 0x1B1B1B, 0x1B1B1B, False),
    "light label": (13, 0xFFFFFF, 0xFFFFFF, False),
}


class PictureError(Exception):
    pass


# LEF sizes

def read_sizes(paths):
    """Size of every macro in the LEFs, in microns."""
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise PictureError(f"{path}: no such LEF")
        print(f"picture: reading {path}", flush=True)
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF reader

class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.scale = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.stripes = []


def points(text, scale):
    """Points of a DEF wire, with '*' repeating the last coordinate."""
    found = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        last = found[-1] if found else (None, None)
        x = last[0] if x == "*" else float(x) / scale
        y = last[1] if y == "*" else float(y) / scale
        found.append((x, y))
    return found


def read_stripes(layout, statement, layers):
    """Stripes of a special net on the layers asked for, as boxes."""
    net = statement.split()[1]
    for wire in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]:
        words = wire.split()
        if len(words) < 2 or words[0] not in layers or not words[1].isdigit() or "SHAPE STRIPE" not in wire:
            continue
        width = float(words[1]) / layout.scale
        path = points(wire, layout.scale)
        if width <= 0 or len(path) < 2:
            continue
        for (x0, y0), (x1, y1) in zip(path, path[1:]):
            box = db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            layout.stripes.append((net, words[0], box.enlarged(width / 2 if x0 == x1 else 0,
                                                               width / 2 if y0 == y1 else 0)))


def read_pin(layout, statement):
    """Shapes of every port of a signal pin, placed."""
    if re.search(r"\+ USE (POWER|GROUND)", statement):
        return
    name = statement.split()[1]
    for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not placed:
            continue
        origin = db.DCplxTrans(1.0, 90.0 * (ORIENT[placed.group(3)] % 4), ORIENT[placed.group(3)] >= 4,
                               float(placed.group(1)) / layout.scale, float(placed.group(2)) / layout.scale)
        for layer, rect in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                      r"(\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", port):
            (x0, y0), (x1, y1) = points(rect, layout.scale)
            layout.pins.append((name, layer, origin * db.DBox(x0, y0, x1, y1)))


def read_def(path, strap_layers):
    """Outline, rows, placed components, signal pins and supply stripes of a DEF."""
    if not path.is_file():
        raise PictureError(f"{path}: no such DEF")
    print(f"picture: reading {path}", flush=True)
    layout = Def(path)
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:1] == ["DESIGN"]:
                    layout.design = words[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    layout.scale = float(words[3])
                elif words[:1] == ["DIEAREA"] and layout.scale:
                    corners = points(text, layout.scale)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    layout.die = db.DBox(min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["ROW"] and layout.scale:
                    read_row(layout, words)
                elif words[:1] and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue

            if text.startswith(f"END {section}"):
                section = None
                continue
            if section == "NETS":
                continue

            # Gather one statement up to its semicolon
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_component(layout, whole)
            elif section == "PINS":
                read_pin(layout, whole)
            elif section == "SPECIALNETS":
                read_stripes(layout, whole, strap_layers)

    if layout.die is None:
        raise PictureError(f"{path}: no DIEAREA")
    return layout


def read_row(layout, words):
    """One row as a box, from its origin, site count and step."""
    x = float(words[3]) / layout.scale
    y = float(words[4]) / layout.scale
    columns = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
    step = float(words[11]) / layout.scale if len(words) > 11 and words[10] == "STEP" else 0.0
    layout.rows.append((x, y, x + columns * step))


def read_component(layout, statement):
    match = re.match(r"^- (\S+) (\S+)", statement)
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if match and placed:
        layout.components.append((match.group(1), match.group(2), float(placed.group(1)) / layout.scale,
                                  float(placed.group(2)) / layout.scale, placed.group(3)))


def placement(width, height, x, y, orient):
    """Transformation of a cell of this size placed at a DEF location."""
    turn = ORIENT[orient]
    rotation = db.DCplxTrans(1.0, 90.0 * (turn % 4), turn >= 4, 0, 0)
    corner = (rotation * db.DBox(0, 0, width, height)).p1
    return db.DCplxTrans(x - corner.x, y - corner.y) * rotation


def row_height(layout):
    heights = sorted({round(b - a, 4) for a, b in zip(sorted({y for _, y, _ in layout.rows}),
                                                       sorted({y for _, y, _ in layout.rows})[1:])})
    return heights[0] if heights else 0.27


def row_region(layout):
    """Union of the rows, in microns."""
    height = row_height(layout)
    area = db.Region()
    for x0, y, x1 in layout.rows:
        area.insert(db.Box(db.DBox(x0, y, x1, y + height).to_itype(0.001)))
    return area.merged()


def instances(layout, cell, expected):
    found = sorted((c for c in layout.components if c[1] == cell), key=lambda c: (c[2], c[3], c[0]))
    if not found:
        raise PictureError(f"{layout.path}: no instance of {cell}")
    if expected and len(found) != expected:
        raise PictureError(f"{layout.path}: {len(found)} instances of {cell}, {expected} expected")
    return found


# Drawing

class Picture:
    def __init__(self, view_box, width):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("FLOORPLAN")
        self.view_box = view_box
        self.width = width
        self.pixel = view_box.width() / width
        self.font = db.TextGenerator.default_generator()
        self.cap_height = self.font.text("X", 0.001, 1.0).bbox().height() * 0.001
        self.directions = {}

    def shapes(self, kind):
        return self.cell.shapes(self.layout.layer(STYLE[kind][0], 0))

    def box(self, kind, box):
        self.shapes(kind).insert(box)

    def line(self, kind, box):
        """A box drawn at most one pixel wide, keeping its centre line."""
        centre = box.center()
        half = self.pixel * 0.4
        if box.width() < box.height():
            box = db.DBox(centre.x - half, box.bottom, centre.x + half, box.top)
            self.directions.setdefault(kind, set()).add("vertical")
        else:
            box = db.DBox(box.left, centre.y - half, box.right, centre.y + half)
            self.directions.setdefault(kind, set()).add("horizontal")
        self.shapes(kind).insert(box)

    def region(self, kind, region):
        self.shapes(kind).insert(region)

    def core(self, rows):
        """The core outline, the box round the rows."""
        if not rows.is_empty():
            self.box("thin outline", rows.bbox().to_dtype(0.001))

    def glyphs(self, words, height):
        """Text as polygons, so that it scales with the picture. The font has capitals alone."""
        return self.font.text(words.upper(), 0.001, height / self.cap_height)

    def text_width(self, words, height):
        return self.glyphs(words, height).bbox().width() * 0.001

    def text(self, kind, words, centre, height, vertical=False):
        glyphs = self.glyphs(words, height)
        size = glyphs.bbox()
        glyphs.move(-size.center().x, -size.center().y)
        if vertical:
            glyphs.transform(db.Trans(1, False, 0, 0))
        glyphs.move(round(centre.x * 1000), round(centre.y * 1000))
        self.shapes(kind).insert(glyphs)

    def words(self, kind, words, left, middle, height):
        """Text that starts at a point, centred on its height."""
        width = self.text_width(words, height)
        self.text(kind, words, db.DPoint(left + width / 2, middle), height)
        return width

    def pin_marks(self, kind, pins, outline, length):
        """Each pin as a short mark inward from the edge that it lies nearest."""
        for _, _, shape in pins:
            centre = shape.center()
            gaps = {"west": centre.x - outline.left, "east": outline.right - centre.x,
                    "south": centre.y - outline.bottom, "north": outline.top - centre.y}
            edge = min(gaps, key=gaps.get)
            half = max(shape.height() if edge in ("west", "east") else shape.width(), self.pixel * 0.6) / 2
            if edge == "west":
                mark = db.DBox(outline.left, centre.y - half, outline.left + length, centre.y + half)
            elif edge == "east":
                mark = db.DBox(outline.right - length, centre.y - half, outline.right, centre.y + half)
            elif edge == "south":
                mark = db.DBox(centre.x - half, outline.bottom, centre.x + half, outline.bottom + length)
            else:
                mark = db.DBox(centre.x - half, outline.top - length, centre.x + half, outline.top)
            self.box(kind, mark)

    def legend(self, entries, left, top, height, column=False):
        """Swatches with their names, in one row or one column. Straps show in the directions drawn."""
        x = left
        y = top - height / 2
        for kinds, words in entries:
            kind = kinds[0]
            swatch = db.DBox(x, y - height / 2, x + height * 1.4, y + height / 2)
            if kind.endswith("straps"):
                for kind in kinds:
                    directions = self.directions.get(kind, set())
                    for step in (0.2, 0.5, 0.8):
                        across = swatch.left + swatch.width() * step
                        up = swatch.bottom + swatch.height() * step
                        if "vertical" in directions:
                            self.line(kind, db.DBox(across, swatch.bottom, across, swatch.top))
                        if "horizontal" in directions:
                            self.line(kind, db.DBox(swatch.left, up, swatch.right, up))
            elif kind == "pins":
                for step in (0.15, 0.45, 0.75):
                    self.box(kind, db.DBox(swatch.left, swatch.bottom + swatch.height() * step,
                                           swatch.right, swatch.bottom + swatch.height() * (step + 0.12)))
            else:
                self.box(kind, swatch)
                self.box("thin outline", swatch)
            written = self.words("label", words, swatch.right + height * 0.5, y, height * 0.75)
            if column:
                y -= height * 1.8
            else:
                x = swatch.right + height * 0.5 + written + height * 1.5

    def scale_bar(self, length, right, middle, height):
        """A bar of a round length, its text to the left of it."""
        left = right - length
        bottom = middle - height * 0.3
        self.box("label", db.DBox(left, bottom, right, bottom + self.pixel * 2))
        for end in (left, right):
            self.box("label", db.DBox(end - self.pixel, bottom, end + self.pixel, bottom + height * 0.6))
        words = f"{length:g} um"
        self.words("label", words, left - height * 0.5 - self.text_width(words, height * 0.75), middle,
                   height * 0.75)

    def save(self, path):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for kind, (number, fill, frame, hollow) in STYLE.items():
            node = lay.LayerProperties()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = 2 if hollow else 1
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        height = max(1, round(self.width * self.view_box.height() / self.view_box.width()))
        view.save_image_with_options(str(path), self.width, height, 1, 3, 0, self.view_box, False)
        print(f"picture: wrote {path}, {self.width} x {height} pixels", flush=True)


def draw_partition_inside(picture, part, srams, sizes, transform, rows, labels, marks=4):
    """Rows, straps, SRAMs and pin marks of one partition, through a placement."""
    if rows:
        picture.region("partition rows", row_region(part).transformed(transform.to_itrans(0.001)))
    for _, layer, box in part.stripes:
        picture.line(f"{layer} straps", transform * box)
    for name, cell, x, y, orient in srams:
        width, height = sizes[cell]
        outline = (transform * placement(width, height, x, y, orient)) * db.DBox(0, 0, width, height)
        picture.box("sram", outline)
        lane = re.search(r"lane\\?\[(\d+)", name)
        if labels and lane:
            picture.text("light label", f"lane {lane.group(1)}", outline.center(), outline.width() / 6.5)
    outline = transform * part.die
    picture.pin_marks("pins", [(n, l, transform * b) for n, l, b in part.pins], outline, picture.pixel * marks)


def top_picture(options, sizes):
    part = read_def(options.partition_def, options.partition_straps.split(","))
    srams = instances(part, options.sram_cell, options.srams)
    top = read_def(options.def_file, options.top_straps.split(","))
    copies = instances(top, part.design, options.partitions)
    print(f"picture: {top.design}, {len(copies)} copies of {part.design}, {len(srams)} SRAMs in each", flush=True)

    # Leave a margin round the die and room below it for the legend
    die = top.die
    margin = die.width() * 0.005
    legend = die.width() * 0.035
    view_box = db.DBox(die.left - margin, die.bottom - legend - margin, die.right + margin, die.top + margin)
    picture = Picture(view_box, options.width)

    # Draw the top's own rows and straps
    picture.box("die", die)
    picture.region("rows", row_region(top))
    for _, _, box in top.stripes:
        picture.line("top straps", box)

    # Draw every partition with its contents
    label_height = die.height() * 0.065
    outlines = []
    for name, cell, x, y, orient in copies:
        transform = placement(part.die.width(), part.die.height(), x, y, orient)
        outline = transform * part.die
        outlines.append(outline)
        picture.box("partition", outline)
        draw_partition_inside(picture, part, srams, sizes, transform, rows=False, labels=False)
        picture.text("label", name, db.DPoint(outline.center().x, outline.top - outline.height() * 0.3),
                     label_height)
    picture.pin_marks("pins", top.pins, die, picture.pixel * 5)

    # Label the end regions beside the outer partitions
    west = db.DBox(die.left, die.bottom, min(o.left for o in outlines), die.top)
    east = db.DBox(max(o.right for o in outlines), die.bottom, die.right, die.top)
    for words, region in (("west end region", west), ("east end region", east)):
        if region.width() > label_height:
            picture.text("label", words, region.center(), min(label_height, region.width() * 0.45),
                         vertical=True)

    # Outlines last, over the marks
    picture.box("outline", die)
    picture.core(row_region(top))
    for outline in outlines:
        picture.box("outline", outline)

    entries = [(["partition"], "partition"), (["sram"], "SRAM"), (["rows"], "standard-cell rows"),
               (["pins"], "pins"), (["M5 straps", "M6 straps"], "partition straps"), (["top straps"], "top straps")]
    row = picture.pixel * 19
    picture.legend(entries, die.left, die.bottom - margin * 1.5, row)
    picture.scale_bar(100, die.right, die.bottom - margin * 1.5 - row / 2, row)
    picture.save(options.out)


def partition_picture(options, sizes):
    part = read_def(options.def_file, options.partition_straps.split(","))
    srams = instances(part, options.sram_cell, options.srams)
    print(f"picture: {part.design}, {len(srams)} SRAMs, {len(part.pins)} signal pin shapes", flush=True)

    # Leave a margin round the outline and room beside it for the legend
    die = part.die
    margin = die.width() * 0.04
    legend = die.width() * 0.85
    view_box = db.DBox(die.left - margin, die.bottom - margin, die.right + legend, die.top + margin)
    picture = Picture(view_box, options.width)

    picture.box("die", die)
    draw_partition_inside(picture, part, srams, sizes, db.DCplxTrans(), rows=True, labels=True, marks=6)
    picture.box("outline", die)
    picture.core(row_region(part))

    layers = sorted({s[1] for s in part.stripes})
    entries = [(["partition rows"], "standard-cell rows"), (["sram"], "SRAM"), (["pins"], "pins")]
    entries += [([f"{layer} straps"], f"{layer} straps") for layer in layers]
    row = picture.pixel * 16
    left = die.right + margin * 1.5
    picture.legend(entries, left, die.top, row, column=True)
    picture.words("label", part.design, left, die.bottom + row * 4.5, row * 0.75)
    picture.words("label", f"{die.width():.3f} x {die.height():.3f} um", left, die.bottom + row * 3.3, row * 0.75)
    picture.scale_bar(20, left + 20 + row * 4, die.bottom + row, row)
    picture.save(options.out)


# Self-test

TEST_LEF = """MACRO ram
  CLASS BLOCK ;
  SIZE 4.0 BY 5.0 ;
END ram
"""

TEST_PARTITION = """DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
ROW r0 core 0 270 N DO 100 BY 1 STEP 200 0 ;
ROW r1 core 0 540 FS DO 100 BY 1 STEP 200 0 ;
COMPONENTS {count} ;
{components}END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 15000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 9000 ) ( 20000 9000 ) ;
END SPECIALNETS
END DESIGN
"""

TEST_TOP = """DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 32000 ) ;
ROW r0 core 0 270 N DO 50 BY 1 STEP 200 0 ;
COMPONENTS {count} ;
{components}END COMPONENTS
END DESIGN
"""


def self_test():
    """The good case must pass; a missing input and DEFs without the expected instances must fail."""
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "ram.lef").write_text(TEST_LEF)
        srams = "    - u_ram0 ram + FIXED ( 8000 0 ) N ;\n    - u_ram1 ram + FIXED ( 12000 0 ) FN ;\n"
        parts = "".join(f"    - u_part_{i} part + FIXED ( {10000 + 22000 * i} 1000 ) N ;\n" for i in range(3))
        files = {
            "part.def": TEST_PARTITION.format(count=2, components=srams),
            "top.def": TEST_TOP.format(count=3, components=parts),
            "part_no_ram.def": TEST_PARTITION.format(count=0, components=""),
            "top_no_part.def": TEST_TOP.format(count=0, components=""),
            "top_two_parts.def": TEST_TOP.format(count=2, components="".join(parts.splitlines(True)[:2])),
        }
        for name, text in files.items():
            (folder / name).write_text(text)

        common = ["--lef", str(folder / "ram.lef"), "--sram-cell", "ram", "--partitions", "3", "--srams", "2"]
        cases = [
            ("good top", ["--view", "top", "--def", "top.def", "--partition-def", "part.def"], 0),
            ("good partition", ["--view", "partition", "--def", "part.def"], 0),
            ("missing top DEF", ["--view", "top", "--def", "absent.def", "--partition-def", "part.def"], 1),
            ("missing LEF", ["--view", "partition", "--def", "part.def", "--lef", "absent.lef"], 1),
            ("partition without SRAMs", ["--view", "partition", "--def", "part_no_ram.def"], 1),
            ("top without partitions", ["--view", "top", "--def", "top_no_part.def", "--partition-def", "part.def"], 1),
            ("top with two partitions of three", ["--view", "top", "--def", "top_two_parts.def",
                                                  "--partition-def", "part.def"], 1),
        ]
        for name, arguments, expected in cases:
            arguments = [str(folder / word) if word.endswith((".def", ".lef")) else word for word in arguments]
            command = [sys.executable, __file__, *common, *arguments, "--out", str(folder / "picture.png"),
                       "--width", "200"]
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
    parser = argparse.ArgumentParser(description="Floorplan picture of the top or of one partition, from final DEFs.")
    parser.add_argument("--view", choices=("top", "partition"), default="top")
    parser.add_argument("--def", dest="def_file", type=Path, help="DEF of the level drawn")
    parser.add_argument("--partition-def", type=Path, help="DEF of the partition, for the top's view")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF that gives the SRAM's size")
    parser.add_argument("--sram-cell", default="fakeram7_128x64")
    parser.add_argument("--partitions", type=int, default=6, help="partition copies that the top must hold")
    parser.add_argument("--srams", type=int, default=2, help="SRAMs that the partition must hold")
    parser.add_argument("--top-straps", default="M7,M8,M9", help="supply layers of the top drawn")
    parser.add_argument("--partition-straps", default="M5,M6", help="supply layers of the partition drawn")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--self-test", action="store_true", help="run the script on small cases of its own")
    options = parser.parse_args()
    if options.self_test:
        return self_test()

    try:
        if options.def_file is None or options.out is None:
            raise PictureError("--def and --out are required")
        if options.view == "top" and options.partition_def is None:
            raise PictureError("the top's view needs --partition-def")
        for layer in options.partition_straps.split(","):
            if f"{layer} straps" not in STYLE:
                raise PictureError(f"no style for partition straps on {layer}")
        sizes = read_sizes(options.lef)
        if options.sram_cell not in sizes:
            raise PictureError(f"no LEF gives the size of {options.sram_cell}")
        if options.view == "top":
            top_picture(options, sizes)
        else:
            partition_picture(options, sizes)
    except (PictureError, OSError, ValueError, KeyError) as error:
        print(f"FAIL picture: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

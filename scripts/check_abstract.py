#!/usr/bin/env python3
# Abstract against layout

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "abstract"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGES = ("west", "east", "south", "north")

# A DEF orientation maps a shape's offset from the pin's origin like this.
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def to_dbu(text, units):
    return round(float(text) * units)


# LEF reader

def read_lef(path, macro_name):
    """Outline, origin, pins and obstructions of one macro, in database units."""
    lines = Path(path).read_text().splitlines()
    units = 1000
    macro = None
    pin = None
    port = None
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if macro is None:
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(float(words[2]))
            if words[0] == "MACRO" and words[1] == macro_name:
                macro = {"size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obs": defaultdict(list)}
            continue
        if section is None:
            if words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                break
            if words[0] == "SIZE":
                macro["size"] = (to_dbu(words[1], units), to_dbu(words[3], units))
            elif words[0] == "ORIGIN":
                macro["origin"] = (to_dbu(words[1], units), to_dbu(words[2], units))
            elif words[0] == "FOREIGN":
                macro["foreign"] = tuple(to_dbu(word, units) for word in words[2:4]) if len(words) >= 4 else (0, 0)
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
                layer = None
            elif words[0] in ("CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            else:
                raise CheckError(f"{where}: cannot read '{line}' in MACRO {macro_name}")
        elif section == "pin":
            if words[0] == "END" and port is None:
                section = None
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "SHAPE":
                pass
            elif words[0] == "PORT":
                port = True
                layer = None
            elif words[0] == "END" and port:
                port = None
            elif words[0] == "LAYER" and port:
                layer = words[1]
            elif words[0] == "RECT" and port and layer:
                values = [to_dbu(word, units) for word in words[1:5]]
                pin["shapes"].add((layer, *normal_rect(values)))
            else:
                raise CheckError(f"{where}: cannot read '{line}' in a pin")
        elif section == "obs":
            if words[0] == "END":
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                values = [to_dbu(word, units) for word in words[1:5]]
                macro["obs"][layer].append(normal_rect(values))
            else:
                raise CheckError(f"{where}: cannot read '{line}' in OBS")
    if macro is None:
        raise CheckError(f"{path}: no MACRO {macro_name}")
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {macro_name} has no SIZE")
    return macro


def normal_rect(values):
    x1, y1, x2, y2 = values
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF reader

def def_section(text, name, path):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, flags=re.S | re.M)
    if not match:
        return None
    return match.group(1)


def read_def(path):
    """Die area, pins, wiring layers with their extent, and whether cells are placed."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, flags=re.M | re.S)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise CheckError(f"{path}: DIEAREA is not a rectangle ({len(points)} points)")
    design = {
        "units": int(units.group(1)),
        "die": normal_rect([*points[0], *points[1]]),
        "pins": read_def_pins(path, def_section(text, "PINS", path) or ""),
        "wiring": defaultdict(lambda: [None, None, None, None]),
        "cells": False,
    }
    for name in ("NETS", "SPECIALNETS"):
        section = def_section(text, name, path)
        if section:
            read_wiring(section, design["wiring"])
    components = def_section(text, "COMPONENTS", path)
    design["cells"] = bool(components and re.search(r"\+\s*(PLACED|FIXED)", components))
    return design


def read_def_pins(path, section):
    pins = {}
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            raise CheckError(f"{path}: cannot read pin '{statement[:60]}'")
        name = head.group(1)
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pin["direction"] = direction.group(1) if direction else None
        pin["use"] = use.group(1) if use else "SIGNAL"
        ports = re.split(r"\+\s*PORT\b", statement)
        if len(ports) == 1:
            ports = [statement]
        else:
            ports = ports[1:]
        for port in ports:
            if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                raise CheckError(f"{path}: pin {name} has a polygon or via shape, which this check cannot read")
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layers and not place:
                raise CheckError(f"{path}: pin {name} has shapes but no placement")
            if len(layers) != len(re.findall(r"\+\s*LAYER\b", port)):
                raise CheckError(f"{path}: cannot read every LAYER of pin {name}")
            for layer, *corners in layers:
                x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                if orient not in ORIENT:
                    raise CheckError(f"{path}: pin {name} has orientation {orient}")
                a = ORIENT[orient](int(corners[0]), int(corners[1]))
                b = ORIENT[orient](int(corners[2]), int(corners[3]))
                pin["shapes"].add((layer, *normal_rect([a[0] + x0, a[1] + y0, b[0] + x0, b[1] + y0])))
        pins[name] = pin
    return pins


def read_wiring(section, wiring):
    """Extent of the routed and special wiring on each layer."""
    for chunk in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+", section)[1:]:
        chunk = chunk.split(";", 1)[0]
        words = chunk.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        points = []
        if rect:
            values = [int(value) for value in rect.groups()]
            points = [(values[0], values[1]), (values[2], values[3])]
        else:
            x = y = None
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if x is None or y is None:
                    raise CheckError(f"cannot read the wire '{chunk.strip()[:60]}'")
                points.append((x, y))
        box = wiring[layer]
        for x, y in points:
            box[0] = x if box[0] is None else min(box[0], x)
            box[1] = y if box[1] is None else min(box[1], y)
            box[2] = x if box[2] is None else max(box[2], x)
            box[3] = y if box[3] is None else max(box[3], y)


# Comparison

def edges_of(shapes, width, height):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            found.add("west")
        if x2 >= width:
            found.add("east")
        if y1 <= 0:
            found.add("south")
        if y2 >= height:
            found.add("north")
    return found


def covered(box, rects):
    """True where the union of the rectangles covers the box."""
    for rect in rects:
        if rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]:
            return True
    xs = sorted({box[0], box[2], *[value for rect in rects for value in (rect[0], rect[2]) if box[0] < value < box[2]]})
    ys = sorted({box[1], box[3], *[value for rect in rects for value in (rect[1], rect[3]) if box[1] < value < box[3]]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


def describe(shape, units):
    layer, *values = shape
    return f"{layer} ({', '.join(f'{value / units:g}' for value in values)})"


def compare(lef, design, options):
    failures = []
    notes = []
    units = design["units"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # outline and origin
    if lef["size"] != (width, height):
        failures.append(f"outline: LEF {lef['size'][0] / units:g} x {lef['size'][1] / units:g} um, "
                        f"DEF {width / units:g} x {height / units:g} um")
    if die[:2] != (0, 0) or lef["origin"] != (0, 0):
        failures.append(f"origin: DEF die starts at ({die[0] / units:g}, {die[1] / units:g}), "
                        f"LEF ORIGIN ({lef['origin'][0] / units:g}, {lef['origin'][1] / units:g}); both must be 0 0")
    if lef["foreign"] not in (None, (0, 0)):
        failures.append(f"origin: LEF FOREIGN at {lef['foreign']}, not 0 0")
    notes.append(f"outline {width / units:g} x {height / units:g} um, aspect {width / height:.4f}:1")
    if options.aspect is not None and width * 1 != height * options.aspect:
        failures.append(f"aspect: {width / height:.4f}:1, not exactly {options.aspect:g}:1")

    # pins
    lef_pins = lef["pins"]
    def_pins = design["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name}: in the LEF only")
    shape_count = 0
    edge_count = defaultdict(int)
    for name in sorted(set(def_pins) & set(lef_pins)):
        left, right = lef_pins[name], def_pins[name]
        if (left["direction"] or "").upper() != (right["direction"] or "").upper():
            failures.append(f"pin {name}: direction LEF {left['direction']}, DEF {right['direction']}")
        if left["use"].upper() != right["use"].upper():
            failures.append(f"pin {name}: use LEF {left['use']}, DEF {right['use']}")
        if not right["shapes"]:
            failures.append(f"pin {name}: no shape in the DEF")
        missing = sorted(right["shapes"] - left["shapes"])
        extra = sorted(left["shapes"] - right["shapes"])
        if missing or extra:
            detail = []
            if missing:
                detail.append(f"DEF shape {describe(missing[0], units)} not in the LEF")
            if extra:
                detail.append(f"LEF shape {describe(extra[0], units)} not in the DEF")
            failures.append(f"pin {name}: {len(missing)} shapes missing, {len(extra)} extra; " + ", ".join(detail))
        shape_count += len(right["shapes"])
        lef_edges = edges_of(left["shapes"], width, height)
        def_edges = edges_of(right["shapes"], width, height)
        if lef_edges != def_edges:
            failures.append(f"pin {name}: edge LEF {sorted(lef_edges)}, DEF {sorted(def_edges)}")
        if right["use"].upper() == "SIGNAL":
            if len(def_edges) != 1:
                failures.append(f"pin {name}: touches {sorted(def_edges) or 'no edge'}, not one edge")
            for edge in def_edges:
                edge_count[edge] += 1
    notes.append(f"{len(def_pins)} pins, {shape_count} shapes; signal pins by edge: "
                 + ", ".join(f"{edge} {edge_count[edge]}" for edge in EDGES))

    # pins held to an edge
    for rule in options.edge:
        pattern, _, edge = rule.partition("=")
        names = [name for name in def_pins if fnmatch.fnmatchcase(name, pattern)]
        if not names:
            failures.append(f"edge rule {rule}: matches no pin")
            continue
        wrong = [name for name in names
                 if edges_of(def_pins[name]["shapes"] | lef_pins.get(name, {"shapes": set()})["shapes"],
                             width, height) != {edge}]
        if wrong:
            failures.append(f"edge rule {rule}: {len(wrong)} of {len(names)} pins elsewhere, such as {sorted(wrong)[0]}")

    # obstructions on the routing layers that the layout uses
    used = {layer for layer, box in design["wiring"].items() if box[0] is not None}
    used |= {shape[0] for pin in def_pins.values() for shape in pin["shapes"]}
    if design["cells"]:
        used.add("M1")
    used &= set(ROUTING_LAYERS)
    blocked = {layer for layer, rects in lef["obs"].items() if rects} & set(ROUTING_LAYERS)
    order = lambda layers: sorted(layers, key=ROUTING_LAYERS.index)
    notes.append(f"routing layers used {' '.join(order(used))}; obstructed {' '.join(order(blocked))}")
    for layer in order(used - blocked):
        failures.append(f"obstruction: none on {layer}, which the layout uses")
    for layer in order(blocked - used):
        failures.append(f"obstruction: on {layer}, which the layout leaves free")
    for layer in order(used & blocked):
        box = design["wiring"].get(layer)
        if box and box[0] is not None and not covered(tuple(box), lef["obs"][layer]):
            failures.append(f"obstruction: {layer} does not cover the wiring from "
                            f"({box[0] / units:g}, {box[1] / units:g}) to ({box[2] / units:g}, {box[3] / units:g})")
    return failures, notes


def check(options):
    print(f"abstract: reading {options.lef}")
    lef = read_lef(options.lef, options.macro)
    print(f"abstract: reading {options.def_file}")
    design = read_def(options.def_file)
    failures, notes = compare(lef, design, options)
    for note in notes:
        print(f"abstract: {options.macro}: {note}")
    for failure in failures:
        print(f"FAIL {options.macro}: {failure}")
    if failures:
        print(f"abstract: {options.macro}: FAIL, {len(failures)} differences")
        return 1
    print(f"abstract: {options.macro}: PASS, the LEF matches the DEF")
    return 0


def self_test():
    """The good case must pass and every bad one must fail."""
    cases = [("good.lef", 0)] + [(path.name, 1) for path in sorted(CASES.glob("bad_*.lef"))]
    if len(cases) < 3:
        print(f"abstract: self-test finds too few cases in {CASES}")
        return 1
    failed = 0
    for name, expected in cases:
        command = [sys.executable, __file__, "--lef", str(CASES / name), "--def", str(CASES / "block.def"),
                   "--macro", "block", "--aspect", "4", "--edge", "data_in*=south", "--edge", "clk=west"]
        result = subprocess.run(command, capture_output=True, text=True)
        outcome = "fails" if result.returncode else "passes"
        if result.returncode == 2 or (result.returncode != 0) != bool(expected):
            failed += 1
            print(f"abstract: self-test {name} {outcome}, exit {result.returncode}, which is wrong")
            print(result.stdout + result.stderr)
        else:
            reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            print(f"abstract: self-test {name} {outcome} as it must" + (f" ({reason[0]})" if reason else ""))
    print("abstract: self-test " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a level's abstract LEF with its final DEF.")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--macro", help="macro name in the LEF, the level")
    parser.add_argument("--aspect", type=float, help="width to height, exactly")
    parser.add_argument("--edge", action="append", default=[], help="PATTERN=EDGE for signal pins")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/abstract")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not (options.lef and options.def_file and options.macro):
        parser.error("--lef, --def and --macro are needed")
    for rule in options.edge:
        if rule.partition("=")[2] not in EDGES:
            parser.error(f"--edge {rule}: the edge must be one of {', '.join(EDGES)}")
    try:
        return check(options)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {options.macro}: {error}")
        print(f"abstract: {options.macro}: FAIL, the check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = {"pdm_partition": "M6", "pdm_top": "M7"}
SUPPLY_TOP_LAYER = {"pdm_partition": "M6", "pdm_top": "M9"}
GRID = 0.001
M5_PITCH = 0.048


# Settings

def package_constant(name):
    with open(os.path.join(ROOT, "rtl", "pdm_pkg.sv")) as file:
        text = file.read()
    values = {}
    for constant, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", lambda m: str(values[m.group(1)]), expression)
        if not re.fullmatch(r"[\d\s+*/()-]+", expression):
            raise SystemExit("check: cannot read the constant %s" % constant)
        values[constant] = int(eval(expression.replace("/", "//")))
    if name not in values:
        raise SystemExit("check: no constant %s in the package" % name)
    return values[name]


def read_settings(path, settings=None):
    """Plain 'set NAME VALUE' lines of a flow settings file"""
    settings = {} if settings is None else settings
    with open(path) as file:
        lines = file.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        while value.count("{") > value.count("}") and index < len(lines):
            value += " " + lines[index].strip()
            index += 1
        constant = re.match(r"\[package_constant\s+(\w+)\]", value)
        if constant:
            settings[name] = package_constant(constant.group(1))
            continue
        reference = re.match(r"\$(\w+)$", value)
        if reference and reference.group(1) in settings:
            settings[name] = settings[reference.group(1)]
            continue
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


# LEF and DEF

def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}, "class": "", "pin_boxes": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "RECT" and pin is not None:
                box = tuple(float(value) for value in words[1:5])
                macro["pin_boxes"].setdefault(pin, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.scale = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.supply_layers = set()
        self.signal_layers = set()


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design.scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [float(v) for v in re.findall(r"-?\d+", stripped)]
                    design.die = tuple(v / design.scale for v in values[:4])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x, y = float(words[3]) / design.scale, float(words[4]) / design.scale
                    count, step = int(words[7]), float(words[11]) / design.scale
                    design.rows.append((x, y, x + count * step, y))
                else:
                    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                        if stripped.startswith(name + " "):
                            section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                parse_statement(design, section, " ".join(statement))
                statement = []
    return design


def parse_statement(design, section, text):
    scale = design.scale
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\( (-?\d+) (-?\d+) \) (\S+))?", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design.components[unescape(name)] = {
                "master": master, "status": status,
                "x": float(x or 0) / scale, "y": float(y or 0) / scale, "orient": orient or "N"}
    elif section == "PINS":
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not match:
            return
        name = unescape(match.group(1))
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        special = "+ SPECIAL" in text
        if layer and place and not special:
            lx, ly, ux, uy = (float(v) / scale for v in layer.groups()[1:])
            px, py = float(place.group(1)) / scale, float(place.group(2)) / scale
            if place.group(3) in ("S", "FS"):
                lx, ux = -ux, -lx
                ly, uy = -uy, -ly
            design.pins[name] = {"layer": layer.group(1), "box": (px + lx, py + ly, px + ux, py + uy)}
        elif not special:
            design.pins[name] = {"layer": None, "box": None}
        if special:
            for found in re.findall(r"\+ LAYER (\S+)", text):
                design.supply_layers.add(found)
    elif section == "NETS":
        match = re.match(r"- (\S+)", text)
        if not match:
            return
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
        design.nets[unescape(match.group(1))] = connections
        for found in re.findall(r"(?:ROUTED|NEW) (M\d)", text):
            design.signal_layers.add(found)
    elif section == "BLOCKAGES":
        match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design.blockages.append(tuple(float(v) / scale for v in match.groups()))
    elif section == "SPECIALNETS":
        for found in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d|Pad)", text):
            design.supply_layers.add(found)


# Reporting

class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s %s %s: %s" % ("PASS" if passed else "FAIL", self.level, name, detail), flush=True)
        if not passed:
            self.failures += 1


# Geometry helpers

def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def pin_edge(design, pin):
    x0, y0, x1, y1 = design.die
    box = pin["box"]
    edges = []
    if abs(box[0] - x0) < GRID:
        edges.append("west")
    if abs(box[2] - x1) < GRID:
        edges.append("east")
    if abs(box[1] - y0) < GRID:
        edges.append("south")
    if abs(box[3] - y1) < GRID:
        edges.append("north")
    return edges


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def is_std_cell(master, macros):
    return macros.get(master, {}).get("class", "CORE") not in ("BLOCK",)


def ports_like(design, patterns):
    return sorted(name for name in design.pins if any(fnmatch.fnmatchcase(name, p) for p in patterns))


# Checks common to both levels

def check_utilization(report, design, macros, low, high, core):
    area = 0.0
    for component in design.components.values():
        width, height = macros[component["master"]]["size"]
        box = box_of(component, macros)
        if overlaps(box, core):
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    report.check("utilization", low <= share <= high,
                 "%.1f%% of the core (%.1f to %.1f%% allowed)" % (100 * share, 100 * low, 100 * high))


def check_pin_edges(report, design, groups):
    for edge, names, layers, low, high in groups:
        wrong = []
        for name in names:
            pin = design.pins[name]
            if pin["box"] is None or edge not in pin_edge(design, pin) or pin["layer"] not in layers:
                wrong.append(name)
                continue
            axis = (pin["box"][1] + pin["box"][3]) / 2 if edge in ("west", "east") else (pin["box"][0] + pin["box"][2]) / 2
            if not low - GRID <= axis <= high + GRID:
                wrong.append(name)
        report.check("pins %s" % edge, names and not wrong,
                     "%d ports on %s between %.2f and %.2f um%s" % (
                         len(names), "/".join(layers), low, high,
                         ", misplaced: " + " ".join(wrong[:5]) if wrong else ""))


def check_layers(report, design, settings, level):
    top = layer_index(TOP_LAYER[level])
    limits = [settings.get("signal_layers", ""), settings.get("clock_layers", "")]
    flow_ok = all(layer_index(limit.split("-")[-1]) <= top for limit in limits if limit)
    pin_layers = {pin["layer"] for pin in design.pins.values() if pin["layer"]}
    pins_ok = all(layer_index(layer) <= top for layer in pin_layers)
    wires_ok = all(layer_index(layer) <= top for layer in design.signal_layers)
    supply_ok = all(layer_index(layer) <= layer_index(SUPPLY_TOP_LAYER[level]) for layer in design.supply_layers)
    report.check("routing layers", flow_ok and pins_ok and wires_ok and supply_ok,
                 "signals and pins up to %s (flow %s, pins %s, wires %s), supply up to %s (%s)" % (
                     TOP_LAYER[level], " ".join(limits), " ".join(sorted(pin_layers)),
                     " ".join(sorted(design.signal_layers)) or "none yet",
                     SUPPLY_TOP_LAYER[level], " ".join(sorted(design.supply_layers))))


# Scan

def build_loads(design, macros):
    """For each net its driver and loads, as (instance, pin) or ('PIN', port)"""
    drivers, loads = {}, defaultdict(list)
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                direction = "OUTPUT" if design_port_is_output(design, pin) else "INPUT"
                (loads[net].append((inst, pin)) if direction == "OUTPUT" else drivers.__setitem__(net, (inst, pin)))
                continue
            master = design.components.get(inst, {}).get("master")
            direction = macros.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return drivers, loads, net_of


def design_port_is_output(design, name):
    return design.port_directions.get(name) == "OUTPUT"


def master_of(design, inst):
    return design.components.get(inst, {}).get("master", "")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def chain_steps(design, loads, net_of, net, accept):
    """Chain elements reached from a net through buffers alone"""
    found, seen, queue = [], set(), [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            if inst != "PIN" and is_buffer(master_of(design, inst)):
                output = net_of.get((inst, "Y"))
                if output:
                    queue.append(output)
            elif accept(inst, pin):
                found.append((inst, pin))
    return found


def trace_chains(report, design, macros, settings, partitions):
    drivers, loads, net_of = build_loads(design, macros)
    chains = int(settings["scan_chains"])
    pattern = settings.get("synchronizer_pattern", "*sync*")
    pattern = pattern[0] if isinstance(pattern, list) else pattern
    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    visited = {}
    lengths = []
    problems = []
    endings = []

    for chain in range(chains):
        port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        net = net_of.get(("PIN", port_in))
        count, order, last = 0, [], None
        for step in range(len(flops) + 64):
            def accept(inst, pin):
                if inst == "PIN":
                    return pin == port_out
                master = master_of(design, inst)
                if master.startswith("SDFH"):
                    return pin == "SI"
                if master.startswith("DLL"):
                    return pin == "D"
                return inst in partitions and pin == port_in
            found = chain_steps(design, loads, net_of, net, accept) if net else []
            if len(found) != 1:
                problems.append("chain %d stops after %d flops (%s)" % (chain, count, "no next element" if not found else "%d next elements" % len(found)))
                break
            inst, pin = found[0]
            if inst == "PIN":
                break
            master = master_of(design, inst)
            if master.startswith("SDFH"):
                if inst in visited:
                    problems.append("%s on chains %d and %d" % (inst, visited[inst], chain))
                    break
                visited[inst] = chain
                count += 1
                last = inst
                net = net_of.get((inst, "QN"))
            elif master.startswith("DLL"):
                net = net_of.get((inst, "Q"))
            else:
                order.append(partitions.index(inst))
                net = net_of.get((inst, port_out))
        lengths.append(count)
        if partitions and order != list(range(len(partitions))):
            problems.append("chain %d passes the partitions in order %s" % (chain, order))
        if last and fnmatch.fnmatchcase(last, pattern):
            group = last.rsplit(".", 1)[0]
            for inst, pin in loads.get(net_of.get((last, "QN")), []):
                if pin == "D" and inst != last and inst.startswith(group + "."):
                    endings.append(last)

    missing = len(flops) - len(visited)
    report.check("scan chains", not problems and missing == 0,
                 "%d chains, %d of %d flops on them%s" % (
                     chains, len(visited), len(flops), "; " + "; ".join(problems[:4]) if problems else ""))
    spread = max(lengths) - min(lengths) if lengths else 0
    report.check("scan balance", lengths and spread <= max(4, 0.02 * max(lengths)),
                 "%d to %d flops a chain" % (min(lengths), max(lengths)) if lengths else "no chains")
    report.check("scan chain ends", not endings,
                 "no chain ends on a synchronizer's first stage" if not endings else "ends on " + " ".join(endings))

    # scan enable through buffers alone
    enable = settings.get("scan_enable", "scan_en")
    targets = {name for name, c in design.components.items() if c["master"].startswith(("SDFH", "ICG"))}
    reached, others, seen = set(), set(), set()
    queue = [net_of.get(("PIN", enable))]
    while queue:
        current = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            master = master_of(design, inst)
            if inst != "PIN" and is_buffer(master):
                queue.append(net_of.get((inst, "Y")))
            elif pin == "SE" and inst in targets:
                reached.add(inst)
            elif inst in partitions and pin == enable:
                reached.add(inst)
            else:
                others.add("%s/%s" % (inst, pin))
    unreached = (targets | set(partitions)) - reached
    report.check("scan enable", not unreached and not others,
                 "%d enable pins reached through buffers alone%s%s" % (
                     len(reached), ", %d not reached" % len(unreached) if unreached else "",
                     ", also drives " + " ".join(sorted(others)[:3]) if others else ""))


# Levels

def check_partition(report, design, macros, settings, row):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    report.check("outline", (x0, y0) == (0.0, 0.0) and on_grid(width, row["site_width"]) and on_grid(height, row["row_height"])
                 and 1.4 <= height / width <= 1.9,
                 "%.3f x %.3f um, 1:%.2f, on the site and row grid" % (width, height, height / width))
    pinned = [float(value) for value in settings["pinned_outline"]]
    report.check("pinned outline", abs(width - pinned[0]) < GRID and abs(height - pinned[1]) < GRID,
                 "%.3f x %.3f um, pinned at %.3f x %.3f um" % (width, height, pinned[0], pinned[1]))

    die_height = height + row["south_strip"] + row["north_margin"]
    count = int(row["partition_count"])
    end = (row["die_aspect"] * die_height - count * width - (count - 1) * row["channel_width"]) / 2
    report.check("end regions", end >= row["least_end_region"],
                 "a top of this outline leaves %.2f um at each end, at least %.1f needed" % (end, row["least_end_region"]))

    margin = row["partition_margin"]
    core = (0.0, margin, width, height - margin)
    target = settings["target_utilization"]
    check_utilization(report, design, macros, target - 0.015, target + 0.015, core)

    memories = sorted(name for name, c in design.components.items() if c["master"] == settings["memory_master"])
    lanes = package_constant("LANES")
    placed, bad = [], []
    for name in memories:
        component = design.components[name]
        box = box_of(component, macros)
        pin_x = {"N": box[0], "FN": box[2]}.get(component["orient"])
        faces_core = pin_x is not None and GRID < pin_x < width - GRID
        for other in memories:
            if other != name and pin_x is not None:
                other_box = box_of(design.components[other], macros)
                if abs(other_box[0] - pin_x) < GRID or abs(other_box[2] - pin_x) < GRID:
                    faces_core = False
        flush = abs(box[1]) < GRID
        placed.append("%s %s at x %.2f%s%s" % (name, component["orient"], box[0],
                                               "" if flush else " off the south edge",
                                               "" if faces_core else " with its pins facing no logic"))
        if not flush or not faces_core or component["status"] != "FIXED":
            bad.append(name)
    report.check("memories", len(memories) == lanes and not bad,
                 "%d of %d flush with the south edge, pin edge towards the lane logic: %s" % (
                     len(memories), lanes, "; ".join(placed) or "none"))

    halo_x, halo_y = settings["memory_halo_pin_side"], settings["memory_halo_north"]
    intruders = []
    for name in memories:
        box = box_of(design.components[name], macros)
        keepout = (box[0] - halo_x, box[1], box[2] + halo_x, box[3] + halo_y)
        for other, component in design.components.items():
            if other in memories or not is_std_cell(component["master"], macros):
                continue
            if overlaps(box_of(component, macros), keepout):
                intruders.append(other)
    report.check("keep-outs", not intruders,
                 "memory halos of %.2f um on the pin sides and %.2f um north are free%s" % (
                     halo_x, halo_y, ", entered by " + " ".join(intruders[:4]) if intruders else ""))

    pairs = settings["pin_pair_prefixes"]
    west, east, mismatched = [], [], []
    for west_prefix, east_prefix in zip(pairs[0::2], pairs[1::2]):
        if west_prefix == "-":
            east.append(east_prefix)
            continue
        for name in ports_like(design, [west_prefix + "*"]):
            west.append(name)
            partner = east_prefix + name[len(west_prefix):]
            a, b = design.pins.get(name), design.pins.get(partner)
            if not b or not a["box"] or not b["box"] or abs(a["box"][1] - b["box"][1]) > GRID or a["layer"] != b["layer"]:
                mismatched.append(name)
        east.extend(ports_like(design, [east_prefix + "*"]))
    north = ports_like(design, settings["north_ports"])
    layers = settings["edge_pin_layers"]
    check_pin_edges(report, design, [
        ("west", west, layers, 0.0, height),
        ("east", east, layers, 0.0, height),
        ("north", north + [settings["clock_port"]], [settings["north_pin_layer"]], 0.0, width),
    ])
    report.check("pin pairs", west and not mismatched,
                 "%d west pins at the height and on the layer of their east partners%s" % (
                     len(west), ", not: " + " ".join(mismatched[:5]) if mismatched else ""))
    clock = design.pins[settings["clock_port"]]
    middle = (clock["box"][0] + clock["box"][2]) / 2 if clock["box"] else -1
    report.check("clock pin", abs(middle - width / 2) <= 2.0,
                 "%s at x %.2f um on the north edge, middle %.2f" % (settings["clock_port"], middle, width / 2))
    stray = sorted(set(design.pins) - set(west) - set(east) - set(north) - {settings["clock_port"], "VDD", "VSS"})
    report.check("ports placed", not stray, "every port on its edge" if not stray else "unassigned: " + " ".join(stray[:5]))

    check_layers(report, design, settings, "pdm_partition")
    trace_chains(report, design, macros, settings, [])


def check_top(report, design, macros, settings, row):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    report.check("outline", (x0, y0) == (0.0, 0.0) and abs(width - row["die_aspect"] * height) < GRID
                 and on_grid(height, row["row_height"]),
                 "%.3f x %.3f um, %.4f:1" % (width, height, width / height))
    pinned = [float(value) for value in settings["die_outline"]]
    report.check("pinned outline", abs(width - pinned[0]) < GRID and abs(height - pinned[1]) < GRID,
                 "%.3f x %.3f um, pinned at %.3f x %.3f um" % (width, height, pinned[0], pinned[1]))

    master = settings["partition_master"]
    partitions = sorted((name for name, c in design.components.items() if c["master"] == master),
                        key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    count = int(row["partition_count"])
    names_ok = partitions == ["u_part_%d" % index for index in range(count)]
    boxes = [box_of(design.components[name], macros) for name in partitions]
    in_row = all(abs(box[1] - row["south_strip"]) < GRID for box in boxes)
    orient = all(design.components[name]["orient"] == "N" and design.components[name]["status"] == "FIXED" for name in partitions)
    ordered = all(boxes[i][0] < boxes[i + 1][0] for i in range(len(boxes) - 1))
    report.check("partitions", names_ok and in_row and orient and ordered and len(boxes) == count,
                 "%d placed R0 and fixed, west to east in index order, on the south strip of %.2f um" % (len(boxes), row["south_strip"]))
    if len(boxes) != count:
        return

    off_track = [name for name, box in zip(partitions, boxes) if not on_grid(box[0], M5_PITCH)]
    report.check("partition tracks", not off_track,
                 "every partition at a multiple of the %.3f um M5 pitch" % M5_PITCH if not off_track
                 else "off the M5 pitch: " + " ".join(off_track))

    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(count - 1)]
    report.check("channels", all(0 < c <= 10.0 + GRID for c in channels),
                 "widths %s um, at most 10" % " ".join("%.2f" % c for c in channels))
    west_end, east_end = boxes[0][0], width - boxes[-1][2]
    report.check("end regions", min(west_end, east_end) >= row["least_end_region"] - GRID and abs(west_end - east_end) < GRID,
                 "west %.3f um, east %.3f um, at least %.1f" % (west_end, east_end, row["least_end_region"]))
    north = height - boxes[0][3]
    report.check("north margin", abs(north - row["north_margin"]) < GRID, "%.2f um above the partitions" % north)

    row_top = boxes[0][3] + settings["partition_halo"]
    keepout = (west_end, 0.0, width - east_end, row_top)
    covered = any(b[0] <= keepout[0] + GRID and b[1] <= GRID and b[2] >= keepout[2] - GRID and b[3] >= keepout[1] + boxes[0][3] - GRID
                  for b in design.blockages)
    intruders = [name for name, c in design.components.items()
                 if is_std_cell(c["master"], macros) and overlaps(box_of(c, macros), keepout)]
    report.check("keep-outs", covered and not intruders,
                 "placement blockage over the partitions and channels, %d cells inside%s" % (
                     len(intruders), ": " + " ".join(intruders[:4]) if intruders else ""))

    row_area = sum((r[2] - r[0]) * row["row_height"] for r in design.rows)
    own = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
              for c in design.components.values() if is_std_cell(c["master"], macros))
    share = own / row_area if row_area else 1.0
    report.check("utilization", share <= 0.70,
                 "%.1f%% of the top's own rows (at most 70%%)" % (100 * share))

    margin_low = boxes[0][3]
    edge_layers = settings["edge_pin_layers"]
    vertical = settings["south_north_pin_layers"]
    check_pin_edges(report, design, [
        ("west", ports_like(design, settings["west_margin_ports"]), edge_layers, margin_low, height),
        ("west", ports_like(design, settings["west_ports"]), edge_layers, 0.0, height),
        ("east", ports_like(design, settings["east_ports"]), edge_layers, 0.0, height),
        ("south", ports_like(design, settings["south_west_ports"]), vertical, 0.0, west_end),
        ("north", ports_like(design, settings["north_east_ports"]), vertical, width - east_end, width),
    ])
    assigned = set()
    for key in ("west_margin_ports", "west_ports", "east_ports", "south_west_ports", "north_east_ports"):
        assigned.update(ports_like(design, settings[key]))
    stray = sorted(set(design.pins) - assigned - {"VDD", "VSS"})
    report.check("ports placed", not stray, "every port on its edge" if not stray else "unassigned: " + " ".join(stray[:5]))

    check_layers(report, design, settings, "pdm_top")
    trace_chains(report, design, macros, settings, partitions)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed level")
    parser.add_argument("--level", required=True, choices=["pdm_partition", "pdm_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the partition abstract")
    options = parser.parse_args()

    for path in [options.def_file, options.settings] + options.lef:
        if not os.path.exists(path):
            print("FAIL %s inputs: missing %s" % (options.level, path))
            return 1

    print("check: reading %s" % options.def_file, flush=True)
    macros = {}
    for name in CELL_LEFS:
        read_lef(os.path.join(LEF_DIR, name), macros)
    for path in options.lef:
        read_lef(path, macros)
    row = read_settings(os.path.join(ROOT, "flow", "lib", "row.tcl"), {"PARTS": package_constant("PARTS")})
    row["partition_count"] = package_constant("PARTS")
    settings = read_settings(options.settings, dict(row))
    design = read_def(options.def_file)
    design.port_directions = {}
    with open(options.def_file) as file:
        for match in re.finditer(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+)", file.read()):
            design.port_directions[unescape(match.group(1))] = match.group(2)

    unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in macros})
    report = Report(options.level)
    report.check("cells known", not unknown, "every master has a LEF" if not unknown else "no LEF for " + " ".join(unknown[:5]))
    if unknown:
        return 1
    if options.level == "pdm_partition":
        check_partition(report, design, macros, settings, row)
    else:
        check_top(report, design, macros, settings, row)

    print("check: %s %s" % (options.level, "failed %d checks" % report.failures if report.failures else "passed"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

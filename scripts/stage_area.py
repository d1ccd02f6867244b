#!/usr/bin/env python3
# Cell area by stage and class

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "stage_area"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms" / "asap7" / "lef"
CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
]
STAGES = ["floorplan", "place", "clock", "route", "eco", "final"]
GRID = 0.001
WIDTH = 34

# Classes in the order of the table. Classes that the repairs add at
# several stages get one row for each stage.
STAGED = {"setup": "setup repair buffers", "resize": "resizing", "hold": "hold buffers"}
CLASSES = [
    "logic from synthesis", "memories", "taps", "tie cells", "port buffers", "scan enable tree",
    "design repair buffers", "setup", "resize", "clock tree", "hold", "scan lockup latches",
    "antenna diodes", "fill and decaps", "unclassified",
]
ALWAYS_SHOWN = {"logic from synthesis", "memories", "taps", "tie cells", "port buffers", "clock tree",
                "antenna diodes", "fill and decaps", "unclassified"}

# Instance names that the flow and the repairs give to the cells they add
NAME_CLASSES = [
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(clkbuf_|clkload|clkinv_|cts_)|_delay(_\d+)?$"), "clock tree"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"_lockup\d+$"), "scan lockup latches"),
    (re.compile(r"^(load_slew|max_cap|max_length|fanout|wire)\d+$"), "design repair buffers"),
    (re.compile(r"^(rebuffer|split|clone|gate_clone)\d+$"), "setup"),
]

# Pins at which a hold buffer chain can end
SINK_CLASSES = [
    "scan input (SI) from a port", "scan input (SI) from a flop",
    "flop data (D) from a port", "flop data (D) from a flop or logic",
    "SRAM input", "output port", "scan enable (SE)", "clock gate enable", "logic gate input", "mixed",
]


class StageError(Exception):
    pass


# Libraries

def read_lef(path, macros):
    """Size, class and pin directions of every macro of a LEF"""
    if not path.is_file():
        raise StageError(f"{path}: no such LEF")
    macro = None
    pin = None
    properties = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO":
                macro = {"size": None, "class": "CORE", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    unsized = [name for name, entry in macros.items() if entry["size"] is None]
    if unsized:
        raise StageError(f"{path}: no SIZE for {' '.join(unsized[:3])}")


def row_height():
    """Row height of the flow, which is also the partition's free edge strip"""
    path = ROOT / "flow" / "lib" / "row.tcl"
    match = re.search(r"^set row_height ([\d.]+)", path.read_text(), re.M)
    if not match:
        raise StageError(f"{path}: no row_height")
    return float(match.group(1))


# DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.output_ports = set()
        self.port_count = 0


def read_def(path):
    """Components, ports and the connections of every net of a DEF. Any
    statement that cannot be read, a count that does not match its section
    header, or a section that does not end stops the report."""
    if not path.is_file():
        raise StageError(f"{path}: no such DEF")
    layout = Layout(path)
    section = None
    declared = {}
    statement = []
    net = None
    connecting = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout.scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) < 4 or layout.scale is None:
                        raise StageError(f"{path}:{number}: cannot read DIEAREA")
                    layout.die = tuple(value / layout.scale for value in values[:4])
                else:
                    match = re.match(r"^(COMPONENTS|PINS|NETS) (\d+) ;$", text)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                continue

            if text == f"END {section}":
                found = {"COMPONENTS": len(layout.components), "PINS": layout.port_count,
                         "NETS": len(layout.nets)}[section]
                if statement or (section == "NETS" and net is not None):
                    raise StageError(f"{path}:{number}: {section} ends inside a statement")
                if found != declared[section]:
                    raise StageError(f"{path}: {found} {section.lower()} read, {declared[section]} declared")
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(text)
                if text.endswith(";"):
                    whole = " ".join(statement)
                    statement = []
                    match = re.match(r"^- (\S+) (\S+) (?:\+ .*)?;$", whole)
                    if not match:
                        raise StageError(f"{path}:{number}: cannot read component '{whole[:80]}'")
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", whole)
                    layout.components[match.group(1)] = {
                        "master": match.group(2),
                        "x": float(placed.group(1)) / layout.scale if placed else None,
                        "y": float(placed.group(2)) / layout.scale if placed else None,
                        "orient": placed.group(3) if placed else None,
                    }
                continue

            if section == "PINS":
                statement.append(text)
                if text.endswith(";"):
                    whole = " ".join(statement)
                    statement = []
                    match = re.match(r"^- (\S+) \+ NET \S+", whole)
                    if not match:
                        raise StageError(f"{path}:{number}: cannot read pin '{whole[:80]}'")
                    layout.port_count += 1
                    if "+ DIRECTION OUTPUT" in whole:
                        layout.output_ports.add(match.group(1))
                continue

            # NETS: only the connections before the first '+' are kept,
            # so that the routed wires of a large DEF are skipped quickly.
            if text.startswith("- "):
                if net is not None:
                    raise StageError(f"{path}:{number}: net {net} has no ';'")
                net = text.split()[1]
                connections = []
                connecting = True
                text = text[2 + len(net):]
            if net is None:
                if text:
                    raise StageError(f"{path}:{number}: cannot read '{text[:80]}' in NETS")
                continue
            if connecting:
                head = text.split("+", 1)[0]
                connections.extend(re.findall(r"\( (\S+) (\S+) \)", head))
                if "+" in text:
                    connecting = False
            if text.endswith(";"):
                layout.nets[net] = connections
                net = None
    if section is not None:
        raise StageError(f"{path}: the file ends inside {section}")
    if layout.die is None:
        raise StageError(f"{path}: no DIEAREA")
    if "COMPONENTS" not in declared:
        raise StageError(f"{path}: no COMPONENTS section")
    if "NETS" not in declared:
        raise StageError(f"{path}: no NETS section")
    return layout


# Classes

def master_class(master, macros):
    kind = macros[master]["class"]
    if kind.startswith("BLOCK"):
        return "memories"
    if master.startswith(("FILLER", "DECAP")) or kind in ("CORE SPACER", "CORE DECAP"):
        return "fill and decaps"
    if master.startswith("TAPCELL") or kind == "CORE WELLTAP":
        return "taps"
    if master.startswith(("TIEHI", "TIELO")) or kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie cells"
    if master.startswith("ANTENNA") or kind == "CORE ANTENNACELL":
        return "antenna diodes"
    return None


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def drivers_and_sinks(layout, macros):
    """Driver and sinks of every net, as (instance, pin); ports are ('PIN', name)"""
    drivers = {}
    sinks = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                component = None
            else:
                component = layout.components.get(inst)
                if component is None:
                    raise StageError(f"{layout.path}: net {net} names unknown instance {inst}")
            if component is None:
                output = pin not in layout.output_ports
            else:
                output = macros[component["master"]]["pins"].get(pin, "INPUT") == "OUTPUT"
            if output:
                drivers[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    return drivers, sinks


def scan_enable_tree(layout, macros, port, original):
    """Buffers that the repairs added in the fanout of a port, through buffers alone"""
    drivers, sinks = drivers_and_sinks(layout, macros)
    outputs = {driver[0]: net for net, driver in drivers.items()}
    port_net = None
    for net, connections in layout.nets.items():
        if ("PIN", port) in connections:
            port_net = net
    tree = set()
    queue = [port_net] if port_net else []
    while queue:
        net = queue.pop()
        for inst, _ in sinks.get(net, []):
            if inst == "PIN" or inst in tree or inst in original:
                continue
            if is_buffer(layout.components[inst]["master"]) and inst in outputs:
                tree.add(inst)
                queue.append(outputs[inst])
    return tree


def classify(name, master, macros, original, scan_tree):
    by_master = master_class(master, macros)
    if by_master:
        return by_master
    kind = next((kind for pattern, kind in NAME_CLASSES if pattern.search(name)), None)
    if kind in ("hold", "clock tree", "port buffers", "scan lockup latches"):
        return kind
    if name in scan_tree:
        return "scan enable tree"
    if kind:
        return kind
    if name in original:
        return "logic from synthesis"
    return "unclassified"


def area_of(master, macros):
    width, height = macros[master]["size"]
    return width * height


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


# Hold buffer chains

def sink_class(inst, pin, layout, macros):
    if inst == "PIN":
        return "output port"
    master = layout.components[inst]["master"]
    if macros[master]["class"].startswith("BLOCK"):
        return "SRAM input"
    if master.startswith("ICG"):
        return "clock gate enable"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return {"SI": "scan input (SI)", "D": "flop data (D)", "SE": "scan enable (SE)"}.get(pin, "logic gate input")
    return "logic gate input"


def hold_sinks(layout, macros, inserted):
    """Sink class of every hold buffer, from the pins that its chain of hold
    buffers ends at and from what drives the chain, and the number of chains"""
    drivers, sinks = drivers_and_sinks(layout, macros)
    outputs = {driver[0]: net for net, driver in drivers.items()}
    inputs = {}
    for net, pins in sinks.items():
        for inst, _ in pins:
            if inst == "PIN" or is_buffer(layout.components[inst]["master"]):
                inputs[inst] = net
    ends = {}

    # Trace the driver of a chain back through buffers, port buffers included
    def from_port(inst):
        for _ in range(64):
            driver = drivers.get(inputs.get(inst), ("", ""))[0]
            if driver == "PIN":
                return True
            if not driver or not is_buffer(layout.components[driver]["master"]):
                return False
            inst = driver
        return False

    def chain_ends(inst):
        if inst in ends:
            return ends[inst]
        found = set()
        for sink, pin in sinks.get(outputs.get(inst), []):
            if sink in inserted:
                found |= chain_ends(sink)
            else:
                found.add(sink_class(sink, pin, layout, macros))
        ends[inst] = found
        return found

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    result = {}
    chains = defaultdict(int)
    for inst in inserted:
        found = chain_ends(inst)
        kind = next(iter(found)) if len(found) == 1 else "mixed"
        if kind in ("scan input (SI)", "flop data (D)"):
            inner = " from a flop" if kind.startswith("scan") else " from a flop or logic"
            kind += " from a port" if from_port(inst) else inner
        result[inst] = kind
        driver = drivers.get(inputs.get(inst), ("", ""))[0]
        if driver not in inserted:
            chains[(inserted[inst], kind)] += 1
    return result, chains


# Report

def tally(stages, layouts, macros, core, enable_port):
    """Area and count of every class at every stage. A cell counts in its
    class at the size that it was added with, and each later change of size
    counts under resizing at the stage that made it."""
    original = set(layouts[stages[0]].components)
    born = {}
    base = {}
    resized = defaultdict(dict)
    previous = {}
    tables = {}
    for stage in stages:
        layout = layouts[stage]
        print(f"stage_area: classifying {stage}", flush=True)
        scan_tree = scan_enable_tree(layout, macros, enable_port, original)
        table = {"area": defaultdict(float), "count": defaultdict(int), "over_core": 0.0,
                 "instances": len(layout.components), "kinds": {}}
        for name, component in layout.components.items():
            master = component["master"]
            if name not in born:
                born[name] = stage
                base[name] = master
            elif previous.get(name) not in (None, master):
                change = area_of(master, macros) - area_of(previous[name], macros)
                resized[name][stage] = resized[name].get(stage, 0.0) + change
            previous[name] = master
            kind = classify(name, base[name], macros, original, scan_tree)
            table["kinds"][name] = kind
            row = (kind, born[name]) if kind in ("setup", "hold") else (kind, None)
            table["area"][row] += area_of(base[name], macros)
            table["count"][row] += 1
            for when, change in resized[name].items():
                table["area"][("resize", when)] += change
                table["count"][("resize", when)] += 1

            # Unplaced cells of the floorplan stage count as inside the core.
            if component["x"] is None or overlaps(box_of(component, macros), core):
                table["over_core"] += area_of(master, macros)
        for name in set(previous) - set(layout.components):
            del previous[name]
        table["fill"] = table["area"][("fill and decaps", None)]
        tables[stage] = table
    return tables, born


def stage_rows(stages, tables):
    rows = []
    for kind in CLASSES:
        if kind in STAGED:
            rows.extend((kind, stage) for stage in stages)
        else:
            rows.append((kind, None))
    return [row for row in rows if row[0] in ALWAYS_SHOWN or any(tables[stage]["count"][row] for stage in stages)]


def row_label(row):
    kind, stage = row
    return f"{STAGED[kind]}, {stage}" if stage else kind


def print_areas(stages, tables, rows, core_area):
    print()
    print("Area by class at each stage (um2, instances)")
    print(f"{'class':<{WIDTH}}" + "".join(f"{stage:>20}" for stage in stages))
    for row in rows:
        print(f"{row_label(row):<{WIDTH}}" + "".join(
            f"{tables[stage]['area'][row]:>12.1f}{tables[stage]['count'][row]:>8d}" for stage in stages))
    used = {stage: tables[stage]["over_core"] for stage in stages}
    cells = {stage: used[stage] - tables[stage]["fill"] for stage in stages}
    print(f"{'all cells over the core':<{WIDTH}}" + "".join(
        f"{used[stage]:>12.1f}{tables[stage]['instances']:>8d}" for stage in stages))
    print(f"{'  utilization, %':<{WIDTH}}" + "".join(f"{100 * used[stage] / core_area:>20.2f}" for stage in stages))
    print(f"{'without fill and decaps':<{WIDTH}}" + "".join(f"{cells[stage]:>12.1f}{'':>8}" for stage in stages))
    print(f"{'  utilization, %':<{WIDTH}}" + "".join(f"{100 * cells[stage] / core_area:>20.2f}" for stage in stages))


def print_changes(stages, tables, rows, core_area):
    print()
    print("Change from the stage before (um2, points of utilization)")
    print(f"{'class':<{WIDTH}}" + "".join(f"{stage:>20}" for stage in stages[1:]))
    pairs = list(zip(stages, stages[1:]))
    for row in rows:
        cells = []
        for before, stage in pairs:
            change = tables[stage]["area"][row] - tables[before]["area"][row]
            cells.append(f"{change:>+12.1f}{100 * change / core_area:>+8.2f}" if abs(change) > 0.005 else f"{'-':>20}")
        print(f"{row_label(row):<{WIDTH}}" + "".join(cells))
    for label, fill in (("all cells over the core", 0), ("without fill and decaps", 1)):
        cells = []
        for before, stage in pairs:
            change = tables[stage]["over_core"] - tables[before]["over_core"]
            change -= fill * (tables[stage]["fill"] - tables[before]["fill"])
            change = 0.0 if abs(change) < 0.005 else change
            cells.append(f"{change:>+12.1f}{100 * change / core_area:>+8.2f}")
        print(f"{label:<{WIDTH}}" + "".join(cells))


def print_hold_sinks(stages, layouts, tables, born, macros):
    last = stages[-1]
    layout = layouts[last]
    inserted = {name: born[name] for name, kind in tables[last]["kinds"].items() if kind == "hold"}
    if not inserted:
        return
    kinds, chains = hold_sinks(layout, macros, inserted)
    hold_stages = [stage for stage in stages if stage in inserted.values()]
    print()
    print(f"Hold buffers of {last} by the pin that their chain ends at (buffers, chains begun, um2)")
    print(f"{'sink':<{WIDTH}}" + "".join(f"{stage:>24}" for stage in hold_stages))
    for sink in SINK_CLASSES:
        cells = []
        for stage in hold_stages:
            members = [name for name, kind in kinds.items() if kind == sink and inserted[name] == stage]
            area = sum(area_of(layout.components[name]["master"], macros) for name in members)
            cells.append(f"{len(members):>8d}{chains[(stage, sink)]:>7d}{area:>9.1f}")
        print(f"{sink:<{WIDTH}}" + "".join(cells))


def report(stages, layouts, macros, core, enable_port):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    tables, born = tally(stages, layouts, macros, core, enable_port)
    rows = stage_rows(stages, tables)
    print()
    print(f"Core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2; "
          f"one point of utilization is {core_area / 100:.2f} um2")
    print_areas(stages, tables, rows, core_area)
    if len(stages) > 1:
        print_changes(stages, tables, rows, core_area)
    print_hold_sinks(stages, layouts, tables, born, macros)
    unclassified = sorted(name for name, kind in tables[stages[-1]]["kinds"].items() if kind == "unclassified")
    if unclassified:
        print()
        print(f"stage_area: {len(unclassified)} unclassified instances in {stages[-1]}, such as "
              + " ".join(unclassified[:5]))
    return tables


def self_test():
    """The good case must pass, and a missing or broken DEF must fail."""
    cases = [("good", [f"floorplan={CASES / 'good.def'}"], 0, []),
             ("hold within bound", [f"floorplan={CASES / 'good.def'}"], 0, ["--at-most", "hold=1"]),
             ("hold over bound", [f"floorplan={CASES / 'good.def'}"], 1, ["--at-most", "hold=0"]),
             ("unknown class", [f"floorplan={CASES / 'good.def'}"], 1, ["--at-most", "holds=5"]),
             ("missing DEF", [f"floorplan={CASES / 'good.def'}", f"place={CASES / 'absent.def'}"], 1, [])]
    cases += [(path.name, [f"floorplan={CASES / 'good.def'}", f"place={path}"], 1, [])
              for path in sorted(CASES.glob("bad_*.def"))]
    if len(cases) < 6:
        print(f"stage_area: self-test finds no bad case in {CASES}")
        return 1
    failed = 0
    for name, stages, expected, extra in cases:
        command = [sys.executable, __file__] + extra
        for stage in stages:
            command += ["--stage", stage]
        result = subprocess.run(command, capture_output=True, text=True)
        outcome = "fails" if result.returncode else "passes"
        reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]

        # A bad case must be refused with a reason, not by a crash.
        if (result.returncode != 0) != bool(expected) or (expected and not reason):
            failed += 1
            print(f"stage_area: self-test {name} {outcome}, exit {result.returncode}, which is wrong")
            print(result.stdout + result.stderr)
        else:
            print(f"stage_area: self-test {name} {outcome} as it must" + (f" ({reason[0]})" if reason else ""))
    print("stage_area: self-test " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area and utilization of a level's stages, by class.")
    parser.add_argument("--dir", type=Path, default=ROOT / "build" / "pnr" / "pdm_partition",
                        help="folder of the stage DEFs (default build/pnr/pdm_partition)")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage and its DEF, in flow order, in place of the six of --dir")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="a further LEF, such as a block's abstract")
    parser.add_argument("--enable", default="scan_en", help="scan enable port")
    parser.add_argument("--at-most", action="append", default=[], metavar="CLASS=COUNT",
                        help="fail if the last stage holds more cells of a class, such as hold=833")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/stage_area")
    options = parser.parse_args()
    if options.self_test:
        return self_test()

    if options.stage:
        pairs = [entry.partition("=")[::2] for entry in options.stage]
    else:
        pairs = [(stage, str(options.dir / f"{stage}.def")) for stage in STAGES]
    stages = [name for name, _ in pairs]

    try:
        macros = {}
        for path in [LEF_DIR / name for name in CELL_LEFS] + options.lef:
            print(f"stage_area: reading {path}", flush=True)
            read_lef(path, macros)
        for name, path in pairs:
            if not path or not Path(path).is_file():
                raise StageError(f"stage {name}: no DEF at {path}")
        layouts = {}
        for name, path in pairs:
            print(f"stage_area: reading {path}", flush=True)
            layout = read_def(Path(path))
            unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in macros})
            if unknown:
                raise StageError(f"{path}: no LEF for {' '.join(unknown[:5])}")
            layouts[name] = layout
        margin = row_height()
        x0, y0, x1, y1 = layouts[stages[0]].die
        core = (x0, y0 + margin, x1, y1 - margin)
        tables = report(stages, layouts, macros, core, options.enable)
        bounds = []
        for entry in options.at_most:
            kind, _, count = entry.partition("=")
            if kind not in CLASSES or not count.isdigit():
                raise StageError(f"--at-most {entry}: not CLASS=COUNT with a class of the table")
            bounds.append((kind, int(count)))
    except (StageError, OSError, ValueError) as error:
        print(f"FAIL stage_area: {error}", flush=True)
        return 1

    # Check the last stage's counts
    last = stages[-1]
    failed = 0
    for kind, bound in bounds:
        count = sum(n for (row_kind, _), n in tables[last]["count"].items() if row_kind == kind)
        label = STAGED.get(kind, kind)
        if count > bound:
            failed += 1
            print(f"FAIL {label} in {last}: {count}, over {bound}")
        else:
            print(f"PASS {label} in {last}: {count}, at most {bound}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Power by cell class

import argparse
import csv
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stage_area as area  # noqa: E402

ROOT = area.ROOT
CASES = ROOT / "tests" / "cases" / "power_breakdown"
WIDTH = 36

CLASSES = [
    "clock tree", "clock gates", "registers", "combinational logic", "setup repair buffers",
    "design repair buffers", "scan enable tree", "hold cells",
    "port buffers", "SRAMs", "partitions", "taps, tie cells and fill",
]
SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
SRAM_PREFIX = "fakeram"

ENABLE_PORT = "scan_en"

# Nominal supply of the TT Liberty, in V
SUPPLY_TT = 0.7

# Rounding of the sign-off report's figures, in mW
TOLERANCE_MW = 0.005

# Kinds of pin that a hold cell chain ends at, and of what drives it
SINKS = [
    "scan input (SI)", "flop data (D)", "SRAM input", "partition input", "output port",
    "scan enable (SE)", "clock gate enable", "flop reset", "logic gate input", "mixed",
]
SOURCES = ["a port", "a partition pin", "a flop", "an SRAM", "logic"]


class PowerError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def vt_of(master):
    """Threshold flavour of a standard cell master, from its suffix"""
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else None


def is_inverter(master):
    return master.startswith("INV")


# Layout

def read_layout(def_path, lefs):
    macros = {}
    for path in [area.LEF_DIR / name for name in area.CELL_LEFS] + list(lefs):
        area.read_lef(Path(path), macros)
    print(f"power_breakdown: reading {def_path}", flush=True)
    layout = area.read_def(Path(def_path))
    unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in macros})
    if unknown:
        raise PowerError(f"{def_path}: no LEF for {' '.join(unknown[:5])}")
    return layout, macros


def clock_network(layout, macros, clocks):
    """Buffers and inverters fed by a clock port or a clock gate's output,
    through buffers and inverters alone"""
    drivers, sinks = area.drivers_and_sinks(layout, macros)
    outputs = defaultdict(list)
    for net, (inst, _) in drivers.items():
        outputs[inst].append(net)
    queue = []
    for net, connections in layout.nets.items():
        if any(inst == "PIN" and pin in clocks for inst, pin in connections):
            queue.append(net)
    if not queue:
        raise PowerError(f"{layout.path}: none of the clock ports {' '.join(clocks)} is connected")
    for name, component in layout.components.items():
        if component["master"].startswith("ICG"):
            queue.extend(outputs[name])
    tree = set()
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, _ in sinks.get(net, []):
            if inst == "PIN" or inst in tree:
                continue
            master = layout.components[inst]["master"]
            if area.is_buffer(master) or is_inverter(master):
                tree.add(inst)
                queue.extend(outputs[inst])
    return tree


def classify(layout, macros, clocks, partition_masters=(), enable=ENABLE_PORT):
    """Class of every instance of a final layout; an instance that fits no
    class stops the report"""
    tree = clock_network(layout, macros, clocks)
    enable_tree = area.scan_enable_tree(layout, macros, enable, set())
    classes = {}
    unclassified = []
    for name, component in layout.components.items():
        master = component["master"]
        by_master = area.master_class(master, macros)
        by_name = next((kind for pattern, kind in area.NAME_CLASSES if pattern.search(name)), None)
        if by_master == "memories":
            if master.startswith(SRAM_PREFIX):
                kind = "SRAMs"
            elif master in partition_masters:
                kind = "partitions"
            else:
                kind = None
        elif by_master:
            kind = "taps, tie cells and fill"
        elif vt_of(master) is None:
            kind = None
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif name in tree:
            kind = "clock tree"
        elif master.startswith(SEQUENTIAL):
            kind = "registers"
        elif by_name == "hold":
            kind = "hold cells"
        elif by_name == "port buffers":
            kind = "port buffers"
        elif name in enable_tree:
            kind = "scan enable tree"
        elif by_name == "setup":
            kind = "setup repair buffers"
        elif by_name == "design repair buffers":
            kind = "design repair buffers"
        elif by_name == "clock tree":
            raise PowerError(f"{layout.path}: {name} ({master}) is named as a clock tree cell but drives no clock")
        else:
            kind = "combinational logic"
        if kind is None:
            unclassified.append(f"{name} ({master})")
        classes[unescape(name)] = kind
    if unclassified:
        raise PowerError(f"{layout.path}: {len(unclassified)} instances of no class, such as "
                         + " ".join(unclassified[:5]))
    return classes


# Sign-off run

def read_power(path):
    if not path.is_file():
        raise PowerError(f"{path}: no such power table")
    power = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != columns:
            raise PowerError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        for number, row in enumerate(reader, 2):
            try:
                values = [float(row[key]) * 1e3 for key in columns[2:]]
            except (TypeError, ValueError):
                raise PowerError(f"{path}:{number}: cannot read '{' '.join(str(v) for v in row.values())[:80]}'")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise PowerError(f"{path}:{number}: parts of {row['instance']} do not add up to its total")
            power[row["instance"]] = (row["cell"], values[:3])
    if not power:
        raise PowerError(f"{path}: no instances")
    return power


def read_report(path):
    if not path.is_file():
        raise PowerError(f"{path}: no such report")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise PowerError(f"{path}: no figure {key}")
    return report


def macro_figures(path):
    """The fixed power that sign-off adds for each macro master, in mW"""
    if path is None:
        return {}
    if not path.is_file():
        raise PowerError(f"{path}: no such limits file")
    limits = tomllib.loads(path.read_text())
    return dict(limits.get("power", {}).get("macro_mw", {}))


class Level:
    """One level's sign-off run: classes and power of every instance"""

    def __init__(self, run, def_path, lefs, limits, clocks, partition=None):
        self.run = run
        self.report = read_report(run / "report.json")
        self.name = self.report.get("top", run.name)
        self.layout, self.macros = read_layout(def_path or run / "layout" / "final.def", lefs)
        self.partition = partition
        masters = {partition.name} if partition else set()
        self.classes = classify(self.layout, self.macros, clocks, masters)
        self.power = read_power(run / "power" / "instances.tsv")
        self.fixed = macro_figures(limits)
        self.check()

    def check(self):
        """The power table must cover the layout, and its sums must give the
        sign-off report's figures"""
        named = set(self.classes)
        listed = set(self.power)
        if named != listed:
            missing = sorted(named - listed)
            extra = sorted(listed - named)
            raise PowerError(f"{self.run}: {len(missing)} instances of the layout have no power "
                             f"({' '.join(missing[:3])}), {len(extra)} listed instances are not placed "
                             f"({' '.join(extra[:3])})")
        for name, component in self.layout.components.items():
            if self.power[unescape(name)][0] != component["master"]:
                raise PowerError(f"{self.run}: {unescape(name)} is {component['master']} in the layout "
                                 f"and {self.power[unescape(name)][0]} in the power table")
        figures = self.report["figures"]
        sums = [sum(values[part] for _, values in self.power.values()) for part in range(3)]
        for part, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            if abs(sums[part] - figures[key]) > TOLERANCE_MW:
                raise PowerError(f"{self.run}: {key} sums to {sums[part]:.4f} mW, the report gives {figures[key]:.4f}")
        if abs(self.total() - figures["power_mw"]) > TOLERANCE_MW:
            raise PowerError(f"{self.run}: the classes sum to {self.total():.4f} mW, "
                             f"the report gives {figures['power_mw']:.4f}")
        print(f"power_breakdown: {self.name} sums to {self.total():.3f} mW, "
              f"the report gives {figures['power_mw']:.3f} mW", flush=True)

    def fixed_of(self, name):
        """Power that sign-off adds to an instance beyond its Liberty figures"""
        master = self.power[name][0]
        if self.partition and master == self.partition.name:
            return self.partition.report["figures"]["power_mw"]
        return float(self.fixed.get(master, 0.0))

    def table(self):
        """{class: [count, internal, switching, leakage, fixed]} in mW"""
        rows = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
        for name, kind in self.classes.items():
            row = rows[kind]
            row[0] += 1
            for part in range(3):
                row[1 + part] += self.power[name][1][part]
            row[4] += self.fixed_of(name)
        return rows

    def total(self):
        return sum(sum(values) + self.fixed_of(name) for name, (_, values) in self.power.items())

    def partition_count(self):
        return sum(1 for kind in self.classes.values() if kind == "partitions")


# Report

def print_table(title, rows, total_check=None):
    total = sum(row[1] + row[2] + row[3] + row[4] for row in rows.values())
    print()
    print(title)
    print(f"{'class':<{WIDTH}}{'cells':>9}{'internal':>11}{'switching':>11}{'leakage':>10}"
          f"{'fixed':>10}{'total':>10}{'share':>8}")
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for kind in CLASSES:
        row = rows[kind]
        if not row[0]:
            continue
        whole = row[1] + row[2] + row[3] + row[4]
        sums = [a + b for a, b in zip(sums, row)]
        print(f"{kind:<{WIDTH}}{row[0]:>9d}{row[1]:>11.3f}{row[2]:>11.3f}{row[3]:>10.4f}"
              f"{row[4]:>10.3f}{whole:>10.3f}{100 * whole / total:>7.1f}%")
    print(f"{'total':<{WIDTH}}{sums[0]:>9d}{sums[1]:>11.3f}{sums[2]:>11.3f}{sums[3]:>10.4f}"
          f"{sums[4]:>10.3f}{total:>10.3f}{100.0:>7.1f}%")
    if total_check is not None and abs(total - total_check) > TOLERANCE_MW:
        raise PowerError(f"{title}: the classes sum to {total:.4f} mW against {total_check:.4f}")
    return total


def block_rows(top, partition):
    """The top's own classes plus each partition instance at its own run's classes"""
    copies = top.partition_count()
    rows = top.table()
    inner = partition.table()
    rows["partitions"] = [0, 0.0, 0.0, 0.0, 0.0]
    for kind in CLASSES:
        if kind == "partitions":
            continue
        rows[kind] = [a + copies * b for a, b in zip(rows[kind], inner[kind])]
    return copies, rows


# Registers by activity

def read_activity(path):
    """Toggle density (per second) of every pin of the workload's annotation"""
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = pattern.match(line.strip())
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("set "):
                raise PowerError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not density:
        raise PowerError(f"{path}: no activity")
    return density


RATES = [(0.001, "under 0.1% of cycles"), (0.01, "0.1 to 1%"), (0.1, "1 to 10%"), (float("inf"), "10% and more")]
IDLE = 0.01
GROUPS_SHOWN = 12


def register_group(name):
    """Register name without its bit indices and the flop's suffix"""
    return re.sub(r"(\[\d+\])+", "", re.sub(r"\$_\w+_$", "", name))


def print_registers(level, path, clocks):
    """Registers by whether their clock is gated and by how often their
    output changes, from the activity that the power was computed with"""
    density = read_activity(path)
    ports = [density[clock] for clock in clocks if clock in density]
    if not ports:
        raise PowerError(f"{path}: no activity on the clock ports {' '.join(clocks)}")
    clock = max(ports)
    rows = defaultdict(lambda: [0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    for name, kind in level.classes.items():
        if kind != "registers":
            continue
        pins = [density.get(f"{name}.{pin}") for pin in ("CLK", "QN", "Q")]
        if pins[0] is None or (pins[1] is None and pins[2] is None):
            raise PowerError(f"{path}: no activity on the clock or output of {name}")
        output = max(value for value in pins[1:] if value is not None)
        gated = "gated" if pins[0] < 0.99 * clock else "free-running"
        rate = next(label for bound, label in RATES if output * 2 / clock < bound)
        row = rows[(gated, rate)]
        row[0] += 1
        row[1] += sum(level.power[name][1])
        row[2] += level.power[name][1][0]
        if gated == "free-running" and output * 2 / clock < IDLE:
            group = groups[register_group(name)]
            group[0] += 1
            group[1] += sum(level.power[name][1])
    print()
    print(f"Registers of {level.name} by clock and by how often their output changes "
          f"(clock {clock / 2e9:.3f} GHz)")
    print(f"{'clock, output changes in':<{WIDTH + 8}}{'cells':>9}{'internal':>11}{'total':>10}{'uW each':>9}")
    for gated in ("free-running", "gated"):
        for _, rate in RATES:
            row = rows.get((gated, rate))
            if row:
                label = f"{gated}, {rate}"
                print(f"{label:<{WIDTH + 8}}{row[0]:>9d}{row[2]:>11.3f}{row[1]:>10.3f}{1e3 * row[1] / row[0]:>9.2f}")
    print(f"Largest groups of free-running registers whose output changes in under {100 * IDLE:g}% of cycles")
    for group, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1])[:GROUPS_SHOWN]:
        print(f"  {group:<{WIDTH + 30}}{count:>7d}{watts:>9.3f} mW")


def print_scan_links(level, path, wire_cap):
    """Scan links from a register's output to the next one's scan input,
    through buffers, with their length and how often they change"""
    density = read_activity(path)
    layout = level.layout
    drivers, sinks = area.drivers_and_sinks(layout, level.macros)
    inputs = {}
    for net, pins in sinks.items():
        for inst, _ in pins:
            if inst != "PIN" and area.is_buffer(layout.components[inst]["master"]):
                inputs[inst] = net
    count = 0
    length = 0.0
    weighted = 0.0
    for net, pins in sinks.items():
        for inst, pin in pins:
            if pin != "SI" or inst == "PIN" or level.classes[unescape(inst)] != "registers":
                continue
            driver = drivers.get(net, ("", ""))[0]
            for _ in range(256):
                if not driver or driver == "PIN" or not area.is_buffer(layout.components[driver]["master"]):
                    break
                driver = drivers.get(inputs.get(driver), ("", ""))[0]
            if not driver or driver == "PIN" or level.classes[unescape(driver)] != "registers":
                continue
            start, end = layout.components[driver], layout.components[inst]
            distance = abs(start["x"] - end["x"]) + abs(start["y"] - end["y"])
            changes = max(density.get(f"{unescape(driver)}.{output}", 0.0) for output in ("QN", "Q"))
            count += 1
            length += distance
            weighted += distance * changes
    if not count:
        return
    print()
    print(f"Scan links of {level.name} between registers: {count}, {length:.0f} um from cell to cell, "
          f"{length / count:.2f} um on average")
    if wire_cap:
        watts = 0.5 * SUPPLY_TT ** 2 * wire_cap * 1e-15 * weighted
        print(f"  their wires at {wire_cap:g} fF/um switch {1e3 * watts:.3f} mW on the workload")


# Hold cells by cause

def component_names(path):
    """Instance names of a DEF's COMPONENTS, read no further"""
    if not Path(path).is_file():
        raise PowerError(f"{path}: no such DEF")
    names = set()
    inside = False
    declared = None
    with open(path) as file:
        for line in file:
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words and words[0] == "-":
                names.add(words[1])
    if declared is None or len(names) != declared:
        raise PowerError(f"{path}: {len(names)} components read, {declared} declared")
    return names


def hold_causes(level):
    """(sink, source) of every hold cell: the pins that its chain of hold
    cells ends at, and what drives the chain through buffers"""
    layout, macros = level.layout, level.macros
    drivers, sinks = area.drivers_and_sinks(layout, macros)
    outputs = {inst: net for net, (inst, _) in drivers.items()}
    inputs = {}
    for net, pins in sinks.items():
        for inst, _ in pins:
            if inst != "PIN" and area.is_buffer(layout.components[inst]["master"]):
                inputs[inst] = net
    hold = {name for name in layout.components if level.classes[unescape(name)] == "hold cells"}

    def sink_kind(inst, pin):
        if inst == "PIN":
            return "output port"
        kind = level.classes[unescape(inst)]
        if kind == "SRAMs":
            return "SRAM input"
        if kind == "partitions":
            return "partition input"
        if kind == "clock gates":
            return "clock gate enable"
        if kind == "registers":
            return {"SI": "scan input (SI)", "D": "flop data (D)", "SE": "scan enable (SE)",
                    "RESET": "flop reset", "SET": "flop reset"}.get(pin, "logic gate input")
        return "logic gate input"

    def source_kind(inst):
        for _ in range(256):
            driver = drivers.get(inputs.get(inst), ("", ""))[0]
            if driver == "PIN":
                return "a port"
            if not driver:
                return "logic"
            kind = level.classes[unescape(driver)]
            if area.is_buffer(layout.components[driver]["master"]) and kind != "clock tree":
                inst = driver
                continue
            return {"partitions": "a partition pin", "registers": "a flop", "SRAMs": "an SRAM"}.get(kind, "logic")
        raise PowerError(f"{layout.path}: the buffers ahead of {inst} form a loop")

    ends = {}

    def chain_ends(inst):
        if inst not in ends:
            found = set()
            ends[inst] = found
            for sink, pin in sinks.get(outputs.get(inst), []):
                if sink in hold:
                    found |= chain_ends(sink)
                else:
                    found.add(sink_kind(sink, pin))
        return ends[inst]

    sys.setrecursionlimit(max(20000, sys.getrecursionlimit()))
    causes = {}
    for inst in hold:
        found = chain_ends(inst)
        sink = next(iter(found)) if len(found) == 1 else "mixed"
        causes[unescape(inst)] = (sink, source_kind(inst))
    return causes


def hold_stages(level, stages):
    """Stage that added each hold cell: the first listed stage whose layout
    holds its name"""
    born = {}
    for stage, path in stages:
        print(f"power_breakdown: reading the instances of {path}", flush=True)
        for name in component_names(path):
            name = unescape(name)
            if level.classes.get(name) == "hold cells" and name not in born:
                born[name] = stage
    missing = [name for name, kind in level.classes.items() if kind == "hold cells" and name not in born]
    if missing:
        raise PowerError(f"{len(missing)} hold cells of the final layout are in none of the stage layouts, "
                         f"such as {' '.join(missing[:3])}")
    return born


def print_hold(level, stages):
    causes = hold_causes(level)
    born = hold_stages(level, stages) if stages else {name: "final" for name in causes}
    order = [stage for stage, _ in stages] if stages else ["final"]
    table = defaultdict(lambda: defaultdict(int))
    power = defaultdict(float)
    for name, cause in causes.items():
        table[cause][born[name]] += 1
        power[cause] += sum(level.power[name][1])
    print()
    print(f"Hold cells of {level.name} by the pin that their chain ends at and what drives it "
          f"(cells by stage, power at TT)")
    label = WIDTH + 14
    print(f"{'cause':<{label}}" + "".join(f"{stage:>8}" for stage in order) + f"{'all':>8}{'mW':>9}{'uW each':>9}")
    totals = defaultdict(int)
    rows = sorted(table, key=lambda cause: (SINKS.index(cause[0]), SOURCES.index(cause[1])))
    for cause in rows:
        counts = [table[cause][stage] for stage in order]
        for stage, count in zip(order, counts):
            totals[stage] += count
        text = f"{cause[0]} from {cause[1]}"
        print(f"{text:<{label}}" + "".join(f"{count:>8d}" for count in counts)
              + f"{sum(counts):>8d}{power[cause]:>9.3f}{1e3 * power[cause] / sum(counts):>9.2f}")
    whole = sum(power.values())
    print(f"{'all':<{label}}" + "".join(f"{totals[stage]:>8d}" for stage in order)
          + f"{len(causes):>8d}{whole:>9.3f}{1e3 * whole / max(1, len(causes)):>9.2f}")
    masters = defaultdict(int)
    for name in causes:
        masters[level.power[name][0]] += 1
    print("hold cell masters: " + ", ".join(f"{master} {count}" for master, count in
                                            sorted(masters.items(), key=lambda item: -item[1])))
    return causes, born


# Command

def level_options(parser):
    parser.add_argument("--run", type=Path, help="sign-off run folder (report.json, power/, layout/)")
    parser.add_argument("--def", dest="def_path", type=Path, help="final DEF, by default the run's layout/final.def")
    parser.add_argument("--limits", type=Path,
                        help="limits file with [power.macro_mw], by default signoff/TOP.limits.toml")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="a further LEF, such as a block's abstract")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default core_clk and reg_clk)")
    parser.add_argument("--partition-run", type=Path, help="the partition's sign-off run, for the block figure at the top")
    parser.add_argument("--partition-def", type=Path, help="the partition's final DEF, by default its run's")


def default_limits(run, given):
    if given:
        return given
    report = read_report(run / "report.json")
    return ROOT / "signoff" / f"{report.get('top', run.name)}.limits.toml"


def load_levels(options):
    clocks = options.clock or ["core_clk", "reg_clk"]
    partition = None
    if options.partition_run:
        partition = Level(options.partition_run, options.partition_def, [],
                          default_limits(options.partition_run, None), clocks)
    level = Level(options.run, options.def_path, options.lef, default_limits(options.run, options.limits),
                  clocks, partition)
    if level.partition_count() and not partition:
        raise PowerError(f"{options.run}: the layout holds partitions; give --partition-run")
    return level, partition


def print_level(level, partition):
    figures = level.report["figures"]
    print_table(f"Power of {level.name} at TT on the workload by class (mW)", level.table(), figures["power_mw"])
    if partition:
        copies, rows = block_rows(level, partition)
        print_table(f"Power of the block, {level.name}'s own cells and {copies} x {partition.name} (mW)",
                    rows, figures["power_mw"])


def self_test():
    """The good cases must pass and every bad case must fail with a reason"""
    cases = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
    good = [path for path in cases if path.name.startswith("good")]
    bad = [path for path in cases if path.name.startswith("bad")]
    if not good or not bad:
        print(f"FAIL power_breakdown: self-test needs good_* and bad_* cases in {CASES}")
        return 1
    failed = 0
    for case in cases:
        command = [sys.executable, __file__, "--run", str(case), "--limits", str(CASES / "limits.toml"),
                   "--lef", str(CASES / "block.lef")]
        result = subprocess.run(command, capture_output=True, text=True)
        expected = case.name.startswith("bad")
        reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        outcome = "fails" if result.returncode else "passes"
        if (result.returncode != 0) != expected or (expected and not reason):
            failed += 1
            print(f"power_breakdown: self-test {case.name} {outcome}, exit {result.returncode}, which is wrong")
            print(result.stdout + result.stderr)
        else:
            print(f"power_breakdown: self-test {case.name} {outcome} as it must" + (f" ({reason[0]})" if reason else ""))
    print("power_breakdown: self-test " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Power of a level's sign-off run by cell class, and its hold cells by cause.")
    level_options(parser)
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage layout, in flow order, that tells which stage added each hold cell")
    parser.add_argument("--wire-cap", type=float, help="mean wire capacitance (fF/um), to give the scan links' power")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/power_breakdown")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not options.run:
        parser.error("give --run")
    try:
        level, partition = load_levels(options)
        print_level(level, partition)
        activity = options.run / "activity" / "activity.tcl"
        if activity.is_file():
            print_registers(level, activity, options.clock or ["core_clk", "reg_clk"])
            print_scan_links(level, activity, options.wire_cap)
        stages = [tuple(entry.split("=", 1)) for entry in options.stage]
        if any(len(stage) != 2 for stage in stages):
            raise PowerError("--stage takes NAME=DEF")
        if any(kind == "hold cells" for kind in level.classes.values()):
            print_hold(level, stages)
    except (PowerError, area.StageError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power_breakdown: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Threshold flavours and slack by cell class

import argparse
import gzip
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as power  # noqa: E402
import stage_area as area  # noqa: E402

ROOT = power.ROOT
CASES = ROOT / "tests" / "cases" / "power_breakdown"
LIBERTY_DIR = area.FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARY_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]
FLAVOURS = ["RVT", "LVT", "SLVT"]
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
BINS = [(10, "under 10"), (25, "10 to 25"), (50, "25 to 50"), (100, "50 to 100"), (math.inf, "100 and more")]
UNTIMED = "untimed"

# Classes on data paths. The clock tree's SLVT buffers set the latency and
# skew that the tree was balanced for, so they are not swapped here.
SWAPPED = ("combinational logic", "setup repair buffers", "design repair buffers", "port buffers", "hold cells")
WIDTH = 28


class ReportError(Exception):
    pass


# Slack tables of scripts/cell_slack.tcl

def read_slack(path, level):
    """Worst slack and delay of every instance, in ps; None where untimed"""
    if not path.is_file():
        raise ReportError(f"{path}: no such slack table")
    slack = {}
    delay = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "master", "slack_ps"]:
            raise ReportError(f"{path}: columns {header}, expected instance, master, slack_ps")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                slack[fields[0]] = float(fields[2]) if fields[2] else None
                delay[fields[0]] = float(fields[3]) if len(fields) > 3 and fields[3] else None
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            master = level.power.get(fields[0], (None,))[0]
            if master is not None and master != fields[1]:
                raise ReportError(f"{path}:{number}: {fields[0]} is {fields[1]} here and {master} in the layout")
    missing = set(level.classes) - set(slack)
    extra = set(slack) - set(level.classes)
    if missing or extra:
        raise ReportError(f"{path}: {len(missing)} instances of the layout are missing "
                          f"({' '.join(sorted(missing)[:3])}), {len(extra)} are not in it ({' '.join(sorted(extra)[:3])})")
    print(f"vt_report: read {path}, {sum(value is not None for value in slack.values())} timed instances", flush=True)
    return slack, delay


def worst_of(tables):
    """Worst slack of each instance over several tables, and the delay of the first table that times it"""
    slack = {}
    delay = {}
    for table, delays in tables:
        for name, value in table.items():
            if value is not None and (slack.get(name) is None or value < slack[name]):
                slack[name] = value
            elif name not in slack:
                slack[name] = None
            if delay.get(name) is None:
                delay[name] = delays.get(name)
    return slack, delay


def bin_of(value):
    if value is None:
        return UNTIMED
    return next(label for bound, label in BINS if value < bound)


# Liberty at TT

def liberty_figures(masters, directory):
    """Leakage (nW) and mean internal power table value of each master"""
    wanted = set(masters)
    figures = {}
    for flavour in FLAVOURS:
        for group, date in LIBRARY_GROUPS:
            path = directory / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}.lib"
            if not path.is_file():
                path = path.with_suffix(".lib.gz")
            if not path.is_file():
                raise ReportError(f"{path}: no such Liberty file")
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as file:
                read_cells(file, wanted, figures)
    missing = sorted(wanted - set(figures))
    if missing:
        raise ReportError(f"no TT Liberty figures for {' '.join(missing[:5])}")
    return figures


def read_cells(file, wanted, figures):
    cell = None
    block = None
    leakage = {}
    when = False
    supply = None
    tables = []
    in_values = False
    for line in file:
        text = line.strip()
        match = re.match(r"^cell \((\S+)\) \{", text)
        if match:
            if cell in wanted:
                figures[cell] = finish(cell, leakage, tables)
            cell = match.group(1)
            leakage = {}
            tables = []
            continue
        if cell not in wanted:
            continue
        if text.startswith("leakage_power ()"):
            block = "leakage"
            when = False
            supply = None
            value = None
        elif block == "leakage":
            if text.startswith("value :"):
                value = float(text.split(":")[1].strip(" ;"))
            elif text.startswith("when :"):
                when = True
            elif text.startswith("related_pg_pin :"):
                supply = text.split(":")[1].strip(" ;")
            elif text == "}":
                if not when and supply == "VDD" and value is not None:
                    leakage["VDD"] = value
                block = None
        elif text.startswith(("rise_power (", "fall_power (")):
            block = "power"
        elif block == "power" and text.startswith("values ("):
            in_values = True
            tables.append([])
        if in_values:
            tables[-1].extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text.split("(", 1)[-1]))
            if text.endswith(");"):
                in_values = False
                block = None
    if cell in wanted:
        figures[cell] = finish(cell, leakage, tables)


def finish(cell, leakage, tables):
    if "VDD" not in leakage:
        raise ReportError(f"{cell}: no leakage_power without a condition")
    values = [value for table in tables for value in table]
    return leakage["VDD"], (sum(values) / len(values) if values else 0.0)


def lvt_master(master):
    return re.sub(r"_ASAP7_75t_SL$", "_ASAP7_75t_L", master)


# Report

def flavour_of(level, name):
    """Flavour of a logic cell; fill, decaps and taps count as none"""
    master = level.power[name][0]
    if area.master_class(master, level.macros) in ("fill and decaps", "taps"):
        return None
    return power.vt_of(master)


def print_flavours(level):
    rows = defaultdict(lambda: defaultdict(int))
    for name, kind in level.classes.items():
        flavour = flavour_of(level, name)
        if flavour:
            rows[kind][flavour] += 1
    print()
    print(f"Cells of {level.name} by class and threshold flavour")
    print(f"{'class':<{WIDTH}}" + "".join(f"{flavour:>9}" for flavour in FLAVOURS) + f"{'SLVT %':>9}")
    sums = defaultdict(int)
    for kind in power.CLASSES:
        if not rows[kind]:
            continue
        counts = [rows[kind][flavour] for flavour in FLAVOURS]
        for flavour, count in zip(FLAVOURS, counts):
            sums[flavour] += count
        print(f"{kind:<{WIDTH}}" + "".join(f"{count:>9d}" for count in counts)
              + f"{100 * counts[2] / sum(counts):>8.1f}%")
    counts = [sums[flavour] for flavour in FLAVOURS]
    print(f"{'all, fill and taps aside':<{WIDTH}}" + "".join(f"{count:>9d}" for count in counts)
          + f"{100 * counts[2] / sum(counts):>8.1f}%")


def print_slvt(level, slack, threshold):
    table = defaultdict(lambda: defaultdict(int))
    labels = [label for _, label in BINS] + [UNTIMED]
    above = [0, 0.0, 0.0, 0.0]
    total = [0, 0.0, 0.0, 0.0]
    for name, kind in level.classes.items():
        if flavour_of(level, name) != "SLVT":
            continue
        table[kind][bin_of(slack[name])] += 1
        values = level.power[name][1]
        total = [total[0] + 1] + [a + b for a, b in zip(total[1:], values)]
        if kind in SWAPPED and slack[name] is not None and slack[name] > threshold:
            above = [above[0] + 1] + [a + b for a, b in zip(above[1:], values)]
    print()
    print(f"SLVT cells of {level.name} by class and by their worst setup slack at SS (ps)")
    print(f"{'class':<{WIDTH}}" + "".join(f"{label:>13}" for label in labels) + f"{'all':>8}")
    sums = defaultdict(int)
    for kind in power.CLASSES:
        if not table[kind]:
            continue
        for label in labels:
            sums[label] += table[kind][label]
        print(f"{kind:<{WIDTH}}" + "".join(f"{table[kind][label]:>13d}" for label in labels)
              + f"{sum(table[kind].values()):>8d}")
    print(f"{'all':<{WIDTH}}" + "".join(f"{sums[label]:>13d}" for label in labels) + f"{sum(sums.values()):>8d}")
    print(f"SLVT cells, all: {total[0]}, internal {total[1]:.3f} mW, switching {total[2]:.3f} mW, leakage {total[3]:.4f} mW")
    print(f"SLVT data cells above {threshold:g} ps: {above[0]}, internal {above[1]:.3f} mW, "
          f"switching {above[2]:.3f} mW, leakage {above[3]:.4f} mW")


def print_swap(level, slack, threshold, directory, swap_out):
    """What LVT would give on the SLVT cells above the threshold, from the
    kit's TT Liberty: leakage and internal power scale by the masters' ratio"""
    chosen = [name for name, kind in level.classes.items()
              if kind in SWAPPED and flavour_of(level, name) == "SLVT" and slack[name] is not None and slack[name] > threshold]
    masters = {level.power[name][0] for name in chosen}
    figures = liberty_figures(masters | {lvt_master(master) for master in masters}, directory)
    before = [0.0, 0.0]
    after = [0.0, 0.0]
    for name in chosen:
        master = level.power[name][0]
        internal, _, leakage = level.power[name][1]
        slow, fast = figures[lvt_master(master)], figures[master]
        before[0] += internal
        before[1] += leakage
        after[0] += internal * (slow[1] / fast[1] if fast[1] else 1.0)
        after[1] += leakage * (slow[0] / fast[0] if fast[0] else 1.0)
    print()
    print(f"SLVT to LVT above {threshold:g} ps on {level.name}, from the TT Liberty ratios of each master")
    print(f"  {len(chosen)} cells, internal {before[0]:.3f} to {after[0]:.3f} mW, leakage {before[1]:.4f} to {after[1]:.4f} mW, "
          f"saving {before[0] + before[1] - after[0] - after[1]:.3f} mW")
    if swap_out:
        with open(swap_out, "w") as file:
            for name in sorted(chosen):
                file.write(f"{name}\t{lvt_master(level.power[name][0])}\n")
        print(f"  swap list written to {swap_out}")


def clock_leaves(level):
    """Clock tree cells that drive a register's clock pin"""
    drivers, sinks = area.drivers_and_sinks(level.layout, level.macros)
    leaves = set()
    for net, (inst, _) in drivers.items():
        if inst == "PIN" or level.classes[power.unescape(inst)] != "clock tree":
            continue
        if any(sink != "PIN" and level.classes[power.unescape(sink)] == "registers" and pin == "CLK"
               for sink, pin in sinks.get(net, [])):
            leaves.add(power.unescape(inst))
    return leaves


def write_clock_swaps(level, lvt_out, leaf_out, leaf_master):
    """Swap lists for scripts/cell_slack.tcl: every SLVT clock tree cell to
    LVT, and every leaf of the tree to one master"""
    tree = [name for name, kind in level.classes.items() if kind == "clock tree"]
    leaves = clock_leaves(level)
    masters = defaultdict(int)
    for name in leaves:
        masters[level.power[name][0]] += 1
    print()
    print(f"Clock tree of {level.name}: {len(tree)} cells, {len(leaves)} of them leaves ("
          + ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])) + ")")
    if lvt_out:
        chosen = sorted(name for name in tree if flavour_of(level, name) == "SLVT")
        with open(lvt_out, "w") as file:
            for name in chosen:
                file.write(f"{name}\t{lvt_master(level.power[name][0])}\n")
        print(f"  {len(chosen)} SLVT clock tree cells to LVT written to {lvt_out}")
    if leaf_out:
        if not leaf_master:
            raise ReportError("--leaf-out needs --leaf-master")
        with open(leaf_out, "w") as file:
            for name in sorted(leaves):
                file.write(f"{name}\t{leaf_master}\n")
        print(f"  {len(leaves)} leaves to {leaf_master} written to {leaf_out}")


def hold_chains(level):
    """Groups of hold cells that drive one another"""
    layout = level.layout
    drivers, sinks = area.drivers_and_sinks(layout, level.macros)
    outputs = {inst: net for net, (inst, _) in drivers.items()}
    hold = {name for name in layout.components if level.classes[power.unescape(name)] == "hold cells"}
    parent = {name: name for name in hold}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in hold:
        for sink, _ in sinks.get(outputs.get(name), []):
            if sink in hold:
                parent[root(sink)] = root(name)
    groups = defaultdict(list)
    for name in hold:
        groups[root(name)].append(power.unescape(name))
    return list(groups.values())


def print_hold(level, slack, delay, target, causes, port_credit):
    """Hold cells that could go with every path through them kept at the
    target, from the worst hold slack through each chain and each cell's own
    delay; chains driven by a port may also take a credit of input delay"""
    removable = defaultdict(int)
    saved = defaultdict(float)
    counted = defaultdict(int)
    untimed = 0
    for chain in hold_chains(level):
        values = [slack[name] for name in chain if slack[name] is not None]
        if not values:
            untimed += len(chain)
            continue
        worst = min(values)
        credit = port_credit if all(causes[name][1] == "a port" for name in chain) else 0.0
        budget = worst + credit - target
        for name in sorted(chain, key=lambda member: (delay[member] if delay[member] is not None else math.inf, member)):
            if delay[name] is None or delay[name] > budget:
                break
            budget -= delay[name]
            removable[causes[name]] += 1
            saved[causes[name]] += sum(level.power[name][1])
        for name in chain:
            counted[causes[name]] += 1
    delays = sorted(value for name, value in delay.items() if level.classes[name] == "hold cells" and value is not None)
    print()
    note = f", {port_credit:g} ps more for chains from a port" if port_credit else ""
    print(f"Hold cells of {level.name} that could go with every path kept at {target:g} ps at FF{note} "
          f"(cell delay at FF: median {delays[len(delays) // 2]:.1f} ps)")
    print(f"{'cause':<{WIDTH + 22}}{'cells':>8}{'could go':>10}{'their mW':>10}")
    for kind in sorted(counted, key=lambda item: (power.SINKS.index(item[0]), power.SOURCES.index(item[1]))):
        label = f"{kind[0]} from {kind[1]}"
        print(f"{label:<{WIDTH + 22}}{counted[kind]:>8d}{removable[kind]:>10d}{saved[kind]:>10.4f}")
    print(f"{'all':<{WIDTH + 22}}{sum(counted.values()):>8d}{sum(removable.values()):>10d}{sum(saved.values()):>10.4f}")
    if untimed:
        print(f"{untimed} hold cells lie on no timed path")


def print_outputs(level, slack, requirement):
    """Output port buffers whose hold slack would fall under zero if each
    output had to hold this much longer"""
    short = []
    for name, kind in level.classes.items():
        if kind == "port buffers" and re.match(r"^output\d+$", name) and slack[name] is not None:
            if slack[name] - requirement < 0:
                short.append(requirement - slack[name])
    ports = sum(1 for name, kind in level.classes.items() if kind == "port buffers" and name.startswith("output"))
    print()
    print(f"Output buffers of {level.name} short of hold if outputs held {requirement:g} ps: {len(short)} of {ports}"
          + (f", by {sum(short) / len(short):.1f} ps on average, {max(short):.1f} ps at most" if short else ""))


def self_test():
    """The good case must pass and a slack table that misses an instance must fail"""
    good = CASES / "good"
    cases = [("good", CASES / "slack.tsv", 0), ("bad slack table", CASES / "slack_missing.tsv", 1)]
    failed = 0
    for name, table, expected in cases:
        command = [sys.executable, __file__, "--run", str(good), "--limits", str(CASES / "limits.toml"),
                   "--lef", str(CASES / "block.lef"), "--setup", str(table), "--hold", str(table)]
        result = subprocess.run(command, capture_output=True, text=True)
        reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        outcome = "fails" if result.returncode else "passes"
        if (result.returncode != 0) != bool(expected) or (expected and not reason):
            failed += 1
            print(f"vt_report: self-test {name} {outcome}, exit {result.returncode}, which is wrong")
            print(result.stdout + result.stderr)
        else:
            print(f"vt_report: self-test {name} {outcome} as it must" + (f" ({reason[0]})" if reason else ""))
    print("vt_report: self-test " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Threshold flavours by class and slack, and hold cells against their slack.")
    power.level_options(parser)
    parser.add_argument("--setup", type=Path, help="setup slack table at SS of scripts/cell_slack.tcl")
    parser.add_argument("--hold", type=Path, action="append", default=[], help="hold slack table at FF, one for each mode")
    parser.add_argument("--threshold", type=float, default=25.0, help="slack above which an SLVT cell counts as spare (ps)")
    parser.add_argument("--hold-target", type=float, default=10.0, help="hold slack to keep on every path (ps)")
    parser.add_argument("--port-credit", type=float, default=0.0, help="more hold slack for chains from a port (ps)")
    parser.add_argument("--output-hold", type=float, default=0.0, help="further hold to ask of every output (ps)")
    parser.add_argument("--liberty-dir", type=Path, default=LIBERTY_DIR, help="folder of the kit's TT Liberty")
    parser.add_argument("--swap-out", type=Path, help="write the SLVT cells above the threshold and their LVT masters")
    parser.add_argument("--clock-lvt-out", type=Path, help="write the clock tree's SLVT cells and their LVT masters")
    parser.add_argument("--leaf-out", type=Path, help="write the clock tree's leaves with the master of --leaf-master")
    parser.add_argument("--leaf-master", help="master for every leaf of the clock tree")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/power_breakdown")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not options.run or not options.setup:
        parser.error("give --run and --setup")
    try:
        level, _ = power.load_levels(options)
        setup, _ = read_slack(options.setup, level)
        print_flavours(level)
        print_slvt(level, setup, options.threshold)
        print_swap(level, setup, options.threshold, options.liberty_dir, options.swap_out)
        write_clock_swaps(level, options.clock_lvt_out, options.leaf_out, options.leaf_master)
        if options.hold:
            slack, delay = worst_of([read_slack(path, level) for path in options.hold])
            causes = power.hold_causes(level)
            if causes:
                print_hold(level, slack, delay, options.hold_target, causes, options.port_credit)
            if options.output_hold:
                print_outputs(level, slack, options.output_hold)
    except (ReportError, power.PowerError, area.StageError, OSError, ValueError) as error:
        print(f"FAIL vt_report: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

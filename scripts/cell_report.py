#!/usr/bin/env python3
# Cell list and Vt report

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 28.0
KEYWORDS = {"wire", "input", "output", "inout", "assign", "reg", "logic", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar", "specify"}


class ReportError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise ReportError(f"{path}: empty file")
    return text


def load_cells(folder):
    table = folder / "cells.tsv"
    if not table.is_file():
        raise ReportError(f"{table}: missing, run scripts/approved_cells.py first")
    cells = {}
    lines = table.read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if len(row) != len(header):
            raise ReportError(f"{table}: malformed line '{line}'")
        cells[row["cell"]] = row
    physical = set((folder / "physical.txt").read_text().split())
    tree = set((folder / "tree_cells.txt").read_text().split())
    return cells, physical, tree


def verilog_instances(path, top):
    """Count leaf instances of a structural netlist, flattening its own modules."""
    text = re.sub(r'/\*.*?\*/', " ", read_text(path), flags=re.S)
    text = re.sub(r'//[^\n]*', " ", text)
    text = re.sub(r'\(\*.*?\*\)', " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b', text, flags=re.S):
        name = match.group(1)
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise ReportError(f"{path}: module {name} has no header")
        counts = Counter()
        for statement in body[header_end + 1:].split(";"):
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            if len(words) < 2 or "(" not in statement:
                raise ReportError(f"{path}: cannot read '{statement.strip()[:60]}' in {name}")
            counts[words[0]] += 1
        modules[name] = counts
    if not modules:
        raise ReportError(f"{path}: no module found")
    if top is None:
        used = {cell for counts in modules.values() for cell in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ReportError(f"{path}: cannot tell the top among {roots}, give --top")
        top = roots[0]
    if top not in modules:
        raise ReportError(f"{path}: no module {top}")

    def flatten(name, depth):
        if depth > 64:
            raise ReportError(f"{path}: modules nest too deep at {name}")
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, inner in flatten(cell, depth + 1).items():
                    total[leaf] += inner * count
            else:
                total[cell] += count
        return total

    return flatten(top, 0), {}


def def_instances(path):
    """Count the components of a DEF and find the drivers of its clock nets."""
    text = read_text(path)
    section = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, flags=re.S | re.M)
    if not section:
        raise ReportError(f"{path}: no COMPONENTS section")
    masters = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReportError(f"{path}: cannot read component '{entry.strip()[:60]}'")
        masters[words[1]] = words[2]
    if len(masters) != int(section.group(1)):
        raise ReportError(f"{path}: COMPONENTS says {section.group(1)}, found {len(masters)}")
    clock_pins = {}
    nets = re.search(r'^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS', text, flags=re.S | re.M)
    if nets:
        for entry in nets.group(1).split(";"):
            if re.search(r'\+\s*USE\s+CLOCK\b', entry):
                for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry):
                    clock_pins.setdefault(instance, set()).add(pin)
    return Counter(masters.values()), {name: (masters[name], pins)
                                       for name, pins in clock_pins.items() if name in masters}, masters


# Cells that the layout adds, known by the names that the flow gives them
LAYOUT_GROUPS = [
    ("hold buffers", ("hold*",)),
    ("timing and slew repair", ("rebuffer*", "load_slew*", "split*", "wire*", "max_cap*", "max_length*")),
    ("port buffers", ("input*", "output*")),
    ("clock tree and delays", ("clkbuf*", "clkload*", "trunk_*", "feed_*", "*_delay*", "tap_*")),
]


def layout_groups(instances, cells, physical, blocks):
    """Count, SLVT and off-list instances of each group of layout cells."""
    lines = ["", f"{'cells added in layout':<34}{'count':>9}{'SLVT':>9}{'off-list':>9}"]
    for label, patterns in LAYOUT_GROUPS:
        members = [master for name, master in instances.items()
                   if master not in physical and master not in blocks
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        slvt = sum(1 for master in members if master in cells and cells[master]["vt"] == "SLVT")
        off = sum(1 for master in members if master not in cells or cells[master]["status"] != "approved")
        lines.append(f"{'  ' + label:<34}{len(members):>9}{slvt:>9}{off:>9}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count off-list cells and the SLVT share of one level.")
    parser.add_argument("design", type=Path, help="structural Verilog netlist or DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[], help="hardened block instantiated at this level")
    parser.add_argument("--cells", type=Path, default=Path("build/cells"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--slvt-max", type=float, default=SLVT_LIMIT,
                        help="highest SLVT share in percent, at most the limit of 28%%")
    options = parser.parse_args()
    if options.slvt_max > SLVT_LIMIT:
        parser.error(f"--slvt-max {options.slvt_max} is over the limit of {SLVT_LIMIT:.0f}%")
    out = options.out or options.design.parent / "cells.rpt"

    try:
        print(f"reading the cell lists from {options.cells}")
        cells, physical, tree = load_cells(options.cells)
        print(f"reading {options.design}")
        if re.search(r'\.def(\.gz)?$', options.design.name):
            counts, clock_drivers, instances = def_instances(options.design)
            source = "DEF"
        else:
            counts, clock_drivers = verilog_instances(options.design, options.top)
            instances = {}
            source = "netlist"
    except ReportError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    # sort instances by class
    standard = Counter()
    off_list = Counter()
    macros = Counter()
    blocks = Counter()
    spare = Counter()
    for cell, count in counts.items():
        row = cells.get(cell)
        if cell in options.block:
            blocks[cell] += count
        elif cell in physical:
            spare[cell] += count
        elif row is None or row["status"] != "approved":
            off_list[cell] += count
        elif row["kind"] == "macro":
            macros[cell] += count
        else:
            standard[cell] += count
    logic = sum(standard.values()) + sum(off_list.values())
    if logic == 0:
        print(f"error: {options.design} holds no standard cell", file=sys.stderr)
        return 2

    def share(predicate):
        return sum(n for c, n in list(standard.items()) + list(off_list.items())
                   if c in cells and predicate(cells[c]))

    slvt = share(lambda row: row["vt"] == "SLVT")
    lvt = share(lambda row: row["vt"] == "LVT")
    rvt = share(lambda row: row["vt"] == "RVT")
    flops = share(lambda row: row["kind"] == "flop")
    gates = share(lambda row: row["kind"] == "clock_gate")
    buffers = share(lambda row: row["kind"] in ("buffer", "inverter"))
    plain_buffers = share(lambda row: row["kind"] == "buffer")
    ties = share(lambda row: row["cell"].startswith(("TIEHI", "TIELO")))
    slvt_pct = 100.0 * slvt / logic

    # check the clock tree cells of a DEF
    weak_tree = Counter()
    for instance, (cell, pins) in clock_drivers.items():
        row = cells.get(cell)
        if row and row["kind"] in ("buffer", "inverter") and pins & set(row["outputs"].split(",")):
            if cell not in tree:
                weak_tree[cell] += 1

    lines = [
        f"Cell report for {options.level} ({source} {options.design})",
        "",
        f"{'item':<34}{'count':>9}{'share':>9}",
        f"{'standard cell instances':<34}{logic:>9}",
        f"{'  flip-flops':<34}{flops:>9}",
        f"{'  clock gates':<34}{gates:>9}",
        f"{'  buffers and inverters':<34}{buffers:>9}",
        f"{'  buffers only':<34}{plain_buffers:>9}",
        f"{'  ties':<34}{ties:>9}",
        f"{'  logic cells (no buffers, ties)':<34}{logic - plain_buffers - ties:>9}",
        f"{'  RVT':<34}{rvt:>9}{100.0 * rvt / logic:>8.1f}%",
        f"{'  LVT':<34}{lvt:>9}{100.0 * lvt / logic:>8.1f}%",
        f"{'  SLVT (limit 28%)':<34}{slvt:>9}{slvt_pct:>8.1f}%",
        f"{'off-list instances (target 0)':<34}{sum(off_list.values()):>9}",
        f"{'macros':<34}{sum(macros.values()):>9}",
        f"{'hardened blocks':<34}{sum(blocks.values()):>9}",
        f"{'physical-only cells':<34}{sum(spare.values()):>9}",
    ]
    if source == "DEF":
        lines.append(f"{'clock buffers under x4 (target 0)':<34}{sum(weak_tree.values()):>9}")
    else:
        lines.append("clock tree cells: not judged, the netlist has no tree")
    if source == "DEF":
        lines.extend(layout_groups(instances, cells, physical, options.block))
    for cell, count in sorted(off_list.items()):
        reason = cells[cell]["reason"] if cell in cells else "not in any installed library"
        lines.append(f"  off-list {cell}: {count} ({reason})")
    for cell, count in sorted(weak_tree.items()):
        lines.append(f"  clock tree {cell}: {count}")

    failures = []
    if off_list:
        failures.append(f"{sum(off_list.values())} off-list instances")
    if slvt_pct > options.slvt_max:
        failures.append(f"SLVT share {slvt_pct:.1f}% over {options.slvt_max:g}%")
    if weak_tree:
        failures.append(f"{sum(weak_tree.values())} clock tree cells under x4")
    lines.append("")
    lines.append("result: " + ("FAIL, " + ", ".join(failures) if failures else "PASS"))

    report = "\n".join(lines) + "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(report)
    print(report, end="")
    print(f"wrote {out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Approved cell list

import argparse
import gzip
import os
import re
import struct
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

PLATFORM = Path(os.environ.get("ASAP7_PLATFORM", "/opt/orfs/flow/platforms/asap7"))
MACROS = {"fakeram7_128x64"}
SEQUENTIAL = {"flop", "latch", "clock_gate"}
TREE_MIN_DRIVE = 4.0
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

TOKEN = re.compile(
    r'(?P<close>\})'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)(?:\s*(?P<end>[{;])|[ \t]*\n)'
    r'|(?P<simple>[A-Za-z_][\w.]*)\s*:[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?P<stop>;|\n)',
    re.S)
SPACE = re.compile(r'(?:\s|\\\n)+')
COMMENT = re.compile(r'/\*.*?\*/', re.S)
NAME = re.compile(r'^(?P<base>.*?)x(?P<whole>\d*)(?:p(?P<frac>\d+))?(?P<tail>[A-Za-z]*)'
                  r'_ASAP7_75t_(?P<vt>SRAM|SL|R|L)$')


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="ascii", errors="strict") as handle:
        return handle.read()


def line_of(text, pos):
    return text.count("\n", 0, pos) + 1


def parse_liberty(path):
    """Return {cell: {area, kind, inputs, outputs}} for one Liberty file."""
    text = COMMENT.sub(lambda m: re.sub(r"[^\n]", " ", m.group(0)), read_text(path))
    cells = {}
    stack = []
    cell = None
    unterminated = 0
    pos = 0
    size = len(text)
    while True:
        gap = SPACE.match(text, pos)
        if gap:
            pos = gap.end()
        if pos >= size:
            break
        match = TOKEN.match(text, pos)
        if not match:
            snippet = text[pos:pos + 60].splitlines()[0]
            raise LibertyError(f"{path}:{line_of(text, pos)}: cannot parse '{snippet}'")
        pos = match.end()

        if match.group("close"):
            if not stack:
                raise LibertyError(f"{path}:{line_of(text, pos)}: unbalanced '}}'")
            closed = stack.pop()
            if closed[0] == "cell":
                cell = None
            continue

        if match.group("group"):
            kind = match.group("group")
            args = match.group("args").strip().strip('"')
            if match.group("end") != "{":
                unterminated += match.group("end") is None
                continue
            stack.append((kind, args))
            depth = len(stack)
            if kind == "cell" and depth == 2:
                cell = {"area": None, "kind": "logic", "inputs": [], "outputs": {}}
                if args in cells:
                    raise LibertyError(f"{path}: cell {args} defined twice")
                cells[args] = cell
            elif cell is not None and depth == 3:
                if kind in ("ff", "ff_bank") and cell["kind"] == "logic":
                    cell["kind"] = "flop"
                elif kind in ("latch", "latch_bank", "statetable") and cell["kind"] == "logic":
                    cell["kind"] = "latch"
            continue

        attribute = match.group("simple")
        if match.group("stop") != ";":
            unterminated += 1
        value = match.group("value").strip().strip('"')
        if cell is None:
            continue
        depth = len(stack)
        if depth == 2 and attribute == "area":
            cell["area"] = float(value)
        elif depth == 2 and attribute == "clock_gating_integrated_cell":
            cell["kind"] = "clock_gate"
        elif depth == 3 and stack[-1][0] == "pin" and attribute == "direction":
            pin = stack[-1][1]
            if value == "input":
                cell["inputs"].append(pin)
            elif value == "output":
                cell["outputs"].setdefault(pin, "")
        elif depth == 3 and stack[-1][0] == "pin" and attribute == "function":
            cell["outputs"][stack[-1][1]] = value

    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise LibertyError(f"{path}: no cell found")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise LibertyError(f"{path}: cell {name} has no area")
        if cell["kind"] == "logic" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
            pin = cell["inputs"][0]
            function = re.sub(r'[\s()]', "", next(iter(cell["outputs"].values())))
            if function == pin:
                cell["kind"] = "buffer"
            elif function in (f"!{pin}", f"{pin}'"):
                cell["kind"] = "inverter"
    return cells, unterminated


def gds_structures(path):
    """Names of the structures in a GDSII stream."""
    names = set()
    data = path.read_bytes()
    pos = 0
    while pos + 4 <= len(data):
        length, record = struct.unpack(">HB", data[pos:pos + 3])
        if length < 4:
            raise LibertyError(f"{path}: broken record at byte {pos}")
        if record == 0x06:
            names.add(data[pos + 4:pos + length].rstrip(b"\0").decode("ascii"))
        if record == 0x04:
            break
        pos += length
    if not names:
        raise LibertyError(f"{path}: no structure found")
    return names


def lef_physical_cells(path):
    """Cells of a LEF whose class is a spacer or a well tap."""
    cells = set()
    macro = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words[:2] == ["CLASS", "CORE"] and len(words) >= 3 and words[2] in ("SPACER", "WELLTAP"):
            cells.add(macro)
    return cells


def classify_name(name):
    match = NAME.match(name)
    if not match:
        return None, None
    whole = match.group("whole") or "0"
    frac = match.group("frac")
    drive = float(f"{whole}.{frac}") if frac else float(whole)
    return VT_TAGS[match.group("vt")], drive


def library_vt(path):
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        if f"_{vt}_" in path.name:
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description="Derive the approved ASAP7 cell list.")
    parser.add_argument("--lib-dir", type=Path, default=PLATFORM / "lib" / "NLDM")
    parser.add_argument("--gds-dir", type=Path, default=PLATFORM / "gds")
    parser.add_argument("--lef-dir", type=Path, default=PLATFORM / "lef")
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    parser.add_argument("--jobs", type=int, default=8)
    options = parser.parse_args()

    # list the installed Liberty files
    libraries = sorted(p for p in options.lib_dir.iterdir()
                       if p.name.endswith(".lib") or p.name.endswith(".lib.gz"))
    if not libraries:
        sys.exit(f"error: no Liberty file in {options.lib_dir}")
    print(f"reading {len(libraries)} Liberty files from {options.lib_dir} with {options.jobs} workers")

    # parse every corner and check that corners agree
    cells = {}
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        try:
            results = list(pool.map(parse_liberty, libraries))
        except (LibertyError, UnicodeDecodeError, OSError) as error:
            sys.exit(f"error: {error}")
    for path, (found, unterminated) in zip(libraries, results):
        family = re.sub(r'_(SS|TT|FF)_nldm_\w+?\.lib(\.gz)?$', "", path.name)
        note = f", {unterminated} attributes end at a line break" if unterminated else ""
        print(f"  {path.name}: {len(found)} cells{note}")
        for name, cell in found.items():
            known = cells.get(name)
            if known and known["kind"] != cell["kind"]:
                sys.exit(f"error: {name} is a {known['kind']} in {known['family']} "
                         f"and a {cell['kind']} in {path.name}")
            if known and known["family"] != family:
                sys.exit(f"error: {name} is in both {known['family']} and {family}")
            cell.update(family=family, file_vt=library_vt(path))
            cells.setdefault(name, cell)

    # layouts in the kit
    layouts = set()
    for gds in sorted(options.gds_dir.glob("*.gds")):
        layouts |= gds_structures(gds)
    print(f"read {len(layouts)} layouts from {options.gds_dir}")
    physical = set()
    for lef in sorted(options.lef_dir.glob("asap7sc7p5t_28_*.lef")):
        physical |= lef_physical_cells(lef)
    physical &= layouts

    # apply the rules
    rows = []
    for name in sorted(cells):
        cell = cells[name]
        vt, drive = classify_name(name)
        reason = ""
        if name in MACROS:
            kind = "macro"
        elif not name.endswith(tuple(f"_ASAP7_75t_{tag}" for tag in VT_TAGS)):
            kind = "macro"
            reason = "macro not in the design"
        else:
            kind = cell["kind"]
            if vt is None or vt != cell["file_vt"]:
                sys.exit(f"error: cannot tell the Vt of {name} from its name and its library")
            if name not in layouts:
                reason = "no layout in the kit"
            elif drive == 0.33:
                reason = "one-third drive"
            elif vt == "SLVT" and kind in SEQUENTIAL:
                reason = f"SLVT {kind.replace('_', ' ')}"
        tree = (not reason and kind in ("buffer", "inverter")
                and drive is not None and drive >= TREE_MIN_DRIVE)
        outputs = ",".join(sorted(cell["outputs"])) or "-"
        rows.append((name, kind, vt or "-", drive, cell["area"], reason, tree, outputs))

    # write the lists
    options.out.mkdir(parents=True, exist_ok=True)
    approved = [row[0] for row in rows if not row[5]]
    excluded = [row[0] for row in rows if row[5]]
    tree = [row[0] for row in rows if row[6]]
    (options.out / "approved.txt").write_text("\n".join(approved) + "\n")
    (options.out / "dont_use.txt").write_text("\n".join(excluded) + "\n")
    (options.out / "tree_cells.txt").write_text("\n".join(tree) + "\n")
    (options.out / "physical.txt").write_text("\n".join(sorted(physical)) + "\n")
    with open(options.out / "cells.tsv", "w") as table:
        table.write("cell\tkind\tvt\tdrive\tarea\toutputs\tstatus\treason\n")
        for name, kind, vt, drive, area, reason, _, outputs in rows:
            status = "excluded" if reason else "approved"
            table.write(f"{name}\t{kind}\t{vt}\t{drive if drive is not None else '-'}\t"
                        f"{area}\t{outputs}\t{status}\t{reason or '-'}\n")

    # print the counts
    print(f"\n{'Vt':<6} {'approved':>9} {'excluded':>9} {'tree':>6}")
    for vt in ("RVT", "LVT", "SLVT", "SRAM", "-"):
        subset = [row for row in rows if row[2] == vt]
        if subset:
            print(f"{vt:<6} {sum(1 for r in subset if not r[5]):>9} "
                  f"{sum(1 for r in subset if r[5]):>9} {sum(1 for r in subset if r[6]):>6}")
    print(f"{'all':<6} {len(approved):>9} {len(excluded):>9} {len(tree):>6}")
    reasons = {}
    for row in rows:
        if row[5]:
            reasons[row[5]] = reasons.get(row[5], 0) + 1
    for reason, count in sorted(reasons.items()):
        print(f"  excluded, {reason}: {count}")
    print(f"physical-only cells: {len(physical)}")
    print(f"wrote {options.out}/approved.txt, dont_use.txt, tree_cells.txt, physical.txt, cells.tsv")


if __name__ == "__main__":
    main()

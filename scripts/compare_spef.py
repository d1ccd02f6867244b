#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net.

Check (default): every net of either file is in the other, and each net's
total capacitance and total resistance agree within the tolerance. The
hand-off SPEF is made by the same extractor, rules and via resistances as the
sign-off runs' extraction, from the same DEF, so the two must agree to the
printed digits: the default tolerance (1e-4 of the value, at least 1e-6 fF
and 1e-4 ohm) covers the rounding of six significant digits and nothing
else. One track of M2 (0.054 um) on the shortest routed net already moves its
capacitance by more than 1%.

Figures (--figures-only): totals, ground and coupling parts, the mean ratio
of the nets' capacitance and resistance, and the ratio by size of net, for
two extractions that are expected to differ. Fails only when a file cannot
be read or the nets differ.
"""

import argparse
import re
import shutil
import statistics
import sys
import tempfile
from pathlib import Path

C_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}   # to fF
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}           # to ohm


class SpefError(Exception):
    pass


def read_spef(path):
    """Return (design, nets) with nets[name] = [total fF, ground fF, coupling fF, ohms, couplings]."""
    path = Path(path)
    if not path.is_file():
        raise SpefError(f"{path}: missing")
    design = None
    c_scale = r_scale = None
    names = {}
    nets = {}
    section = None
    current = None
    with path.open() as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            head = fields[0]
            if head == "*DESIGN":
                design = line.split(None, 1)[1].strip('"')
                continue
            if head == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in C_UNITS:
                    raise SpefError(f"{where}: cannot read the capacitance unit '{line}'")
                c_scale = float(fields[1]) * C_UNITS[fields[2].upper()]
                continue
            if head == "*R_UNIT":
                if len(fields) != 3 or fields[2].upper() not in R_UNITS:
                    raise SpefError(f"{where}: cannot read the resistance unit '{line}'")
                r_scale = float(fields[1]) * R_UNITS[fields[2].upper()]
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "skip"
                continue
            if head == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise SpefError(f"{where}: a net before the units")
                if len(fields) != 3:
                    raise SpefError(f"{where}: cannot read '{line}'")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in nets:
                    raise SpefError(f"{where}: net {name} twice")
                current = [float(fields[2]) * c_scale, 0.0, 0.0, 0.0, 0]
                nets[name] = current
                section = "net"
                continue
            if head in ("*CONN", "*CAP", "*RES") and current is not None:
                section = head[1:].lower()
                continue
            if head == "*END":
                current = None
                section = None
                continue
            if section == "map":
                if len(fields) != 2 or not head.startswith("*"):
                    raise SpefError(f"{where}: cannot read the name map line '{line}'")
                names[head] = fields[1]
                continue
            if section == "skip" or (line.startswith("*") and section is None):
                continue
            if section == "conn":
                if head not in ("*I", "*P", "*N", "*C", "*L", "*S", "*D"):
                    raise SpefError(f"{where}: cannot read the connection '{line}'")
                continue
            try:
                if section == "cap" and len(fields) == 3:
                    current[1] += float(fields[2]) * c_scale
                    continue
                if section == "cap" and len(fields) == 4:
                    current[2] += float(fields[3]) * c_scale
                    current[4] += 1
                    continue
                if section == "res" and len(fields) == 4:
                    current[3] += float(fields[3]) * r_scale
                    continue
            except ValueError:
                pass
            raise SpefError(f"{where}: cannot read '{line}'")
    if not nets:
        raise SpefError(f"{path}: no net")
    return design, nets


def within(value, reference, relative, floor):
    return abs(value - reference) <= max(relative * abs(reference), floor)


def check(spef, reference, relative, c_floor, r_floor):
    design, nets = read_spef(spef)
    ref_design, ref_nets = read_spef(reference)
    failures = []
    if design != ref_design:
        failures.append(f"design {design} against {ref_design}")
    missing = sorted(set(ref_nets) - set(nets))
    extra = sorted(set(nets) - set(ref_nets))
    if missing:
        failures.append(f"{len(missing)} nets of the reference missing, first {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} nets not in the reference, first {extra[0]}")
    worst_c = worst_r = (0.0, "")
    off = 0
    for name in sorted(set(nets) & set(ref_nets)):
        a, b = nets[name], ref_nets[name]
        c_ok = within(a[0], b[0], relative, c_floor)
        r_ok = within(a[3], b[3], relative, r_floor)
        if b[0] > 0:
            worst_c = max(worst_c, (abs(a[0] - b[0]) / b[0], name))
        if b[3] > 0:
            worst_r = max(worst_r, (abs(a[3] - b[3]) / b[3], name))
        if not (c_ok and r_ok):
            off += 1
            if off <= 5:
                failures.append(f"net {name}: {a[0]:.6g} fF and {a[3]:.6g} ohm against {b[0]:.6g} fF and {b[3]:.6g} ohm")
    if off > 5:
        failures.append(f"{off} nets out of tolerance in all")
    print(f"spef: {spef} against {reference}: {len(nets)} and {len(ref_nets)} nets, "
          f"capacitance {sum(n[0] for n in nets.values()):.3f} and {sum(n[0] for n in ref_nets.values()):.3f} fF, "
          f"largest difference {worst_c[0]:.2e} of a net's capacitance and {worst_r[0]:.2e} of its resistance")
    for failure in failures:
        print(f"spef: FAIL {failure}")
    print(f"spef: result {'FAIL' if failures else 'PASS'}")
    return not failures


def figures(spef, reference):
    design, nets = read_spef(spef)
    ref_design, ref_nets = read_spef(reference)
    if set(nets) != set(ref_nets):
        raise SpefError(f"{spef} and {reference} hold different nets "
                        f"({len(set(nets) - set(ref_nets))} and {len(set(ref_nets) - set(nets))} of their own)")
    names = sorted(n for n in nets if ref_nets[n][0] > 0)
    lines = [f"Extraction {spef} against {reference}, design {design}, {len(nets)} nets", ""]
    total = [sum(nets[n][i] for n in names) for i in range(5)]
    ref_total = [sum(ref_nets[n][i] for n in names) for i in range(5)]
    lines.append(f"{'figure':<28} {'this':>14} {'reference':>14} {'ratio':>8}")
    for label, index, unit in (("capacitance", 0, "fF"), ("  to ground", 1, "fF"), ("  coupling", 2, "fF"),
                               ("resistance", 3, "ohm"), ("couplings", 4, "")):
        ratio = total[index] / ref_total[index] if ref_total[index] else float("nan")
        lines.append(f"{label:<28} {total[index]:>11.1f} {unit:<3}{ref_total[index]:>11.1f} {unit:<3}{ratio:>7.4f}")
    c_ratios = [nets[n][0] / ref_nets[n][0] for n in names]
    r_names = [n for n in names if ref_nets[n][3] > 0 and nets[n][3] > 0]
    lines.append("")
    lines.append(f"mean of the nets' capacitance ratio {statistics.mean(c_ratios):.4f}, "
                 f"median {statistics.median(c_ratios):.4f}")
    if r_names:
        lines.append(f"mean of the nets' resistance ratio {statistics.mean(nets[n][3] / ref_nets[n][3] for n in r_names):.4f}")
    lines.append("")
    lines.append("by the reference's capacitance of the net")
    lines.append(f"{'net capacitance':<22} {'nets':>7} {'mean ratio':>11} {'sum ratio':>10}")
    edges = [0, 0.25, 0.5, 1, 2, 4, 8, 16, 32, float("inf")]
    for low, high in zip(edges, edges[1:]):
        group = [n for n in names if low <= ref_nets[n][0] < high]
        if not group:
            continue
        mean = statistics.mean(nets[n][0] / ref_nets[n][0] for n in group)
        ratio = sum(nets[n][0] for n in group) / sum(ref_nets[n][0] for n in group)
        label = f"{low:g} to {high:g} fF" if high != float("inf") else f"{low:g} fF and more"
        lines.append(f"{label:<22} {len(group):>7} {mean:>11.4f} {ratio:>10.4f}")
    return "\n".join(lines) + "\n"


REFERENCE_CASE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "spef" / "reference.spef"


def self_test():
    """The check on its own cases: it must pass the reference against copies
    written differently and fail each damaged copy."""
    text = REFERENCE_CASE.read_text()
    def in_femtofarads(body):
        lines = []
        section = None
        for line in body.splitlines():
            fields = line.split()
            if line.startswith("*C_UNIT"):
                line = "*C_UNIT 1 FF"
            elif fields and fields[0] == "*D_NET":
                fields[2] = f"{float(fields[2]) * 1000:g}"
                line = " ".join(fields)
            elif fields and fields[0].startswith("*"):
                section = fields[0]
            elif section == "*CAP" and fields:
                fields[-1] = f"{float(fields[-1]) * 1000:g}"
                line = " ".join(fields)
            lines.append(line)
        return "\n".join(lines) + "\n"

    cases = [
        ("same file", text, True),
        ("capacitance in fF", in_femtofarads(text), True),
        ("name map numbered otherwise", re.sub(r"\*(\d+)\b", lambda m: f"*{int(m.group(1)) + 10}", text), True),
        ("one net with 0.1% more capacitance", text.replace("*D_NET *2 0.00125", "*D_NET *2 0.00125125"), False),
        ("one resistor 1% higher", text.replace(" 12.5\n", " 12.625\n"), False),
        ("a net missing", re.sub(r"\*D_NET \*3 .*?\*END\n", "", text, flags=re.S), False),
        ("an unreadable line", text.replace("*CAP\n", "*CAP\nbroken\n", 1), False),
        ("another design", text.replace('*DESIGN "case"', '*DESIGN "other"'), False),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        reference = Path(folder) / "reference.spef"
        shutil.copy(REFERENCE_CASE, reference)
        for label, body, good in cases:
            path = Path(folder) / "case.spef"
            path.write_text(body)
            try:
                result = check(path, reference, 1e-4, 1e-6, 1e-4)
            except SpefError as error:
                print(f"spef: error {error}")
                result = False
            verdict = "as expected" if result == good else "WRONG"
            print(f"self-test: {label}: {'passes' if result else 'fails'}, {verdict}")
            failed += result != good
        try:
            figures(reference, reference)
        except SpefError as error:
            print(f"self-test: figures of the reference against itself: {error}, WRONG")
            failed += 1
    print(f"self-test: {'PASS' if not failed else 'FAIL'}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--reference", type=Path)
    parser.add_argument("--relative", type=float, default=1e-4)
    parser.add_argument("--c-floor", type=float, default=1e-6, help="fF")
    parser.add_argument("--r-floor", type=float, default=1e-4, help="ohm")
    parser.add_argument("--figures-only", action="store_true")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if options.self_test:
        return 0 if self_test() else 1
    if not options.spef or not options.reference:
        parser.error("--spef and --reference are needed")
    try:
        if options.figures_only:
            text = figures(options.spef, options.reference)
            if options.out:
                options.out.write_text(text)
            print(text, end="")
            return 0
        return 0 if check(options.spef, options.reference, options.relative, options.c_floor, options.r_floor) else 1
    except (SpefError, OSError, ValueError) as error:
        print(f"spef: error {error}")
        print("spef: result FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

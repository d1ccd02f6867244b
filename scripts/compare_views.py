#!/usr/bin/env python3
# Top timing by partition views against flat timing

import argparse
import sys
from pathlib import Path

KINDS = ["top inputs", "top outputs", "top registers", "top to partition", "partition to partition",
         "partition to top"]


def read_paths(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path}: missing, the session stopped or did not run")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("|")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: cannot read '{line[:60]}'")
        kind, check, slack, start, end = fields
        table[(kind, check)] = (None if slack == "none" else float(slack), start, end)
    for kind in KINDS + ["all"]:
        for check in ("setup", "hold"):
            if (kind, check) not in table:
                raise ValueError(f"{path}: no line for {kind} {check}")
    return table


def read_references(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path}: missing, the session stopped or did not run")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("|")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: cannot read '{line[:60]}'")
        table[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not table:
        raise ValueError(f"{path}: no reference")
    return table


def read_trace(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("|")
        if len(fields) != 8:
            raise ValueError(f"{path}:{number}: cannot read '{line[:60]}'")
        check, pins, slack, start, end, arrival, required, crpr = fields
        rows.append((check, pins, float(slack), start, end, float(arrival), float(required), float(crpr)))
    return rows


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the top's timing with partition views and flat.")
    parser.add_argument("--work", type=Path, required=True, help="folder of the sessions, READING_MODE_CORNER")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limit", type=float, default=5.0, help="ps")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    lines = ["Top timing with the partition's timing views (view) and with its netlist and wires (flat), slack in ps",
             "", f"{'mode':<6} {'corner':<6} {'paths':<24} {'check':<6} {'view':>8} {'flat':>8} {'difference':>11}"]
    summary = ["", "Worst of the top, view against flat over the same paths; flat with the paths inside the partitions",
               f"{'mode':<6} {'corner':<6} {'check':<6} {'view':>8} {'flat':>8} {'difference':>11} {'whole block':>12}"]
    details = ["", f"Differences above {options.limit:g} ps, worst path of each reading"]
    measured = ["", "Paths measured in both readings (HANDOFF_TRACE), slack, arrival, required time and "
                "common clock path credit in ps"]
    references = ["", "Register that the port budgets count from in each reading, clock arrival early and late (ps)",
                  f"{'mode':<6} {'corner':<6} {'clock':<9} {'reading':<8} {'early':>8} {'late':>8}  register pin"]
    try:
        for mode in options.modes:
            for corner in options.corners:
                print(f"views: {mode} at {corner}")
                view = read_paths(options.work / f"liberty_{mode}_{corner}" / "paths.txt")
                flat = read_paths(options.work / f"flat_{mode}_{corner}" / "paths.txt")
                for reading in ("liberty", "flat"):
                    table = read_references(options.work / f"{reading}_{mode}_{corner}" / "references.txt")
                    for clock, (pin, early, late) in sorted(table.items()):
                        references.append(f"{mode:<6} {corner:<6} {clock:<9} {'view' if reading == 'liberty' else 'flat':<8} "
                                          f"{early:>8.1f} {late:>8.1f}  {pin}")
                traces = [options.work / f"{reading}_{mode}_{corner}" / "trace.txt" for reading in ("liberty", "flat")]
                if traces[0].is_file() != traces[1].is_file():
                    raise ValueError(f"{mode} at {corner}: only one reading has measured paths")
                if traces[0].is_file():
                    view_rows, flat_rows = read_trace(traces[0]), read_trace(traces[1])
                    if [row[:2] for row in view_rows] != [row[:2] for row in flat_rows]:
                        raise ValueError(f"{mode} at {corner}: the readings measured different paths")
                    for left, right in zip(view_rows, flat_rows):
                        measured.append(f"{mode} {corner} {left[0]} {left[1]}")
                        for label, row in (("view", left), ("flat", right)):
                            measured.append(f"    {label}: slack {row[2]:.2f}, arrival {row[5]:.2f}, required {row[6]:.2f}, "
                                            f"credit {row[7]:.2f}, {row[3]} -> {row[4]}")
                        measured.append(f"    difference {left[2] - right[2]:.2f}")
                for check in ("setup", "hold"):
                    worst_view = worst_flat = None
                    for kind in KINDS:
                        left, right = view[(kind, check)], flat[(kind, check)]
                        difference = None
                        if left[0] is not None and right[0] is not None:
                            difference = left[0] - right[0]
                        mark = " *" if difference is not None and abs(difference) > options.limit else ""
                        if (left[0] is None) != (right[0] is None):
                            mark = " * one reading has no path"
                        lines.append(f"{mode:<6} {corner:<6} {kind:<24} {check:<6} {figure(left[0]):>8} "
                                     f"{figure(right[0]):>8} {figure(difference):>11}{mark}")
                        if mark:
                            details.append(f"{mode} {corner} {kind} {check}: view {figure(left[0])} ps "
                                           f"{left[1]} -> {left[2]}; flat {figure(right[0])} ps {right[1]} -> {right[2]}")
                        if left[0] is not None:
                            worst_view = left[0] if worst_view is None else min(worst_view, left[0])
                        if right[0] is not None:
                            worst_flat = right[0] if worst_flat is None else min(worst_flat, right[0])
                    difference = None if worst_view is None or worst_flat is None else worst_view - worst_flat
                    summary.append(f"{mode:<6} {corner:<6} {check:<6} {figure(worst_view):>8} {figure(worst_flat):>8} "
                                   f"{figure(difference):>11} {figure(flat[('all', check)][0]):>12}")
    except (OSError, ValueError) as error:
        print(f"FAIL views: {error}")
        return 1
    if len(details) == 2:
        details.append("none")
    if len(measured) == 2:
        measured.append("none")
    report = "\n".join(lines + summary + references + details + measured) + "\n"
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(report)
    print(report, end="")
    print(f"views: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

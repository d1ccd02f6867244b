#!/usr/bin/env python3
"""Check the Liberty timing views of one level in one mode, a file a corner.

Each file must hold one cell of the level's name whose signal pins are the
abstract LEF's, with the same directions; every table value must be a finite
number; every corner must hold the same pins and the same arcs (pin, related
pin, timing type); and each --arcs rule PATTERN=TYPES must hold on every pin
that the pattern names: the pin has an arc of each listed timing type, or
none at all for TYPES 'none'. A rule whose pattern names no pin fails.
"""

import argparse
import fnmatch
import math
import re
import sys
import tempfile
from pathlib import Path


class ViewError(Exception):
    pass


def lef_pins(path, cell):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.S | re.M)
    if not match:
        raise ViewError(f"{path}: no macro {cell}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no direction")
        pins[name.replace("\\", "")] = direction.group(1).lower()
    if not pins:
        raise ViewError(f"{path}: macro {cell} has no signal pin")
    return pins


def blocks(text, keyword):
    """(name, body) of each group 'keyword(name) { ... }' at any depth, braces balanced."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ViewError(f"unbalanced braces in the group {keyword}({match.group(1)})")
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def read_view(path):
    text = Path(path).read_text()
    libraries = blocks(text, "library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} libraries")
    cells = blocks(libraries[0][1], "cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells")
    cell, body = cells[0]
    for values in re.findall(r"\bvalues\s*\((.*?)\)\s*;", body, re.S):
        for item in re.findall(r"\"([^\"]*)\"", values):
            for number in item.split(","):
                try:
                    value = float(number)
                except ValueError:
                    raise ViewError(f"{path}: table value '{number.strip()}' is no number")
                if not math.isfinite(value):
                    raise ViewError(f"{path}: table value {number.strip()}")
    pins = {}
    for name, pin_body in blocks(body, "pin"):
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        arcs = set()
        for _, timing in blocks(pin_body, "timing"):
            related = re.search(r"\brelated_pin\s*:\s*\"([^\"]*)\"", timing)
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", timing)
            arcs.add((related.group(1) if related else "", kind.group(1) if kind else "combinational"))
        pins[name] = (direction.group(1) if direction else None, arcs)
    return cell, pins


def check(lef, cell, rules, views):
    failures = []
    expected = lef_pins(lef, cell)
    first = None
    for view in views:
        name, pins = read_view(view)
        if name != cell:
            failures.append(f"{view}: cell {name}, not {cell}")
        missing = sorted(set(expected) - set(pins))
        extra = sorted(set(pins) - set(expected))
        if missing:
            failures.append(f"{view}: {len(missing)} pins of the abstract missing, first {missing[0]}")
        if extra:
            failures.append(f"{view}: {len(extra)} pins not in the abstract, first {extra[0]}")
        for pin in sorted(set(pins) & set(expected)):
            if pins[pin][0] != expected[pin]:
                failures.append(f"{view}: pin {pin} is {pins[pin][0]} in the view and {expected[pin]} in the abstract")
        for pattern, kinds in rules:
            named = [pin for pin in pins if fnmatch.fnmatchcase(pin, pattern)]
            if not named:
                failures.append(f"{view}: no pin matches {pattern}")
                continue
            bad = []
            for pin in named:
                held = {kind for _, kind in pins[pin][1]}
                if kinds == ["none"]:
                    if held:
                        bad.append(f"{pin} has {', '.join(sorted(held))}")
                else:
                    lacking = [kind for kind in kinds if kind not in held]
                    if lacking:
                        bad.append(f"{pin} lacks {', '.join(lacking)}")
            if bad:
                failures.append(f"{view}: rule {pattern}={','.join(kinds)}: {len(bad)} of {len(named)} pins, first {bad[0]}")
        arcs = {(pin, arc) for pin, (_, held) in pins.items() for arc in held}
        if first is None:
            first = (view, arcs)
        elif arcs != first[1]:
            only = sorted(arcs ^ first[1])
            failures.append(f"{view}: {len(only)} arcs differ from {first[0]}, first {only[0]}")
        print(f"views: {view}: {len(pins)} pins, {len(arcs)} arcs")
    for failure in failures:
        print(f"views: FAIL {failure}")
    print(f"views: result {'FAIL' if failures else 'PASS'}")
    return not failures


CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "views"


def self_test():
    """The check on its own cases: a shift view that passes, and damaged copies that must fail."""
    lef = CASES / "case.lef"
    view = (CASES / "case_shift.lib").read_text()
    rules = [("scan_en", ["setup_rising", "hold_rising"]), ("scan_mode", ["none"]), ("scan_out*", ["rising_edge"])]
    no_scan_en = re.sub(r'(pin\("scan_en"\) \{).*?(\n    \})', r'\1\n      direction : input;\2', view, flags=re.S)
    cases = [
        ("the shift view at two corners", [view, view], rules, True),
        ("a func view where shift is asked", [no_scan_en], rules, False),
        ("scan_en with arcs where func holds it", [view], [("scan_en", ["none"])], False),
        ("an output turned input", [view.replace('direction : output;', 'direction : input;', 1)], rules, False),
        ("a pin that the abstract lacks", [view.replace('pin("scan_mode")', 'pin("scan_spare")')], rules, False),
        ("a rule that names no pin", [view], [("test_mode", ["none"])], False),
        ("a table value that is no number", [view.replace("12.5,", "nan,", 1)], rules, False),
        ("corners with different arcs", [view, no_scan_en], [], False),
        ("another cell", [view.replace('cell("case")', 'cell("other")')], rules, False),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, bodies, case_rules, good in cases:
            paths = []
            for index, body in enumerate(bodies):
                path = Path(folder) / f"case_{index}.lib"
                path.write_text(body)
                paths.append(path)
            try:
                result = check(lef, "case", case_rules, paths)
            except ViewError as error:
                print(f"views: error {error}")
                result = False
            print(f"self-test: {label}: {'passes' if result else 'fails'}, {'as expected' if result == good else 'WRONG'}")
            failed += result != good
    print(f"self-test: {'PASS' if not failed else 'FAIL'}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--cell")
    parser.add_argument("--arcs", action="append", default=[], help="PATTERN=TYPE,TYPE or PATTERN=none")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("views", nargs="*", type=Path)
    options = parser.parse_args()
    if options.self_test:
        return 0 if self_test() else 1
    if not options.lef or not options.cell or not options.views:
        parser.error("--lef, --cell and at least one view are needed")
    rules = []
    for rule in options.arcs:
        pattern, _, kinds = rule.partition("=")
        if not pattern or not kinds:
            parser.error(f"cannot read the rule '{rule}'")
        rules.append((pattern, kinds.split(",")))
    try:
        return 0 if check(options.lef, options.cell, rules, options.views) else 1
    except (ViewError, OSError) as error:
        print(f"views: error {error}")
        print("views: result FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

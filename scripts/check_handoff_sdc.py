#!/usr/bin/env python3
# Hand-off constraints check

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff_sdc"
QUERIES = {"list", "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design"}
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")


class CheckError(Exception):
    pass


def statements(path):
    """Lines of an SDC with their continuations joined and comments dropped."""
    text = Path(path).read_text()
    if not text.strip():
        raise CheckError(f"{path}: empty file")
    joined = text.replace("\\\n", " ")
    result = []
    for number, line in enumerate(joined.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            result.append((number, line))
    return result


def check_sdc(path):
    """The file must read in any timing tool: plain commands, figures, object queries."""
    failures = []
    budgets = 0
    for number, line in statements(path):
        where = f"{Path(path).name}:{number}"
        command = line.split()[0]
        if command in ("source", "package", "proc", "set", "if", "foreach", "namespace", "eval"):
            failures.append(f"{where}: '{command}' is not a constraint ({line[:70]})")
            continue
        if "$" in line:
            failures.append(f"{where}: uses a variable ({line[:70]})")
        for name in HELPERS:
            if name in line:
                failures.append(f"{where}: calls {name} ({line[:70]})")
        if "-reference_pin" in line:
            failures.append(f"{where}: keeps a reference pin ({line[:70]})")
        for query in re.findall(r"\[\s*([^\s\]]+)", re.sub(r"\{[^{}]*\}", "{}", line)):
            if query not in QUERIES:
                failures.append(f"{where}: calls {query} ({line[:70]})")
        if command in ("set_input_delay", "set_output_delay"):
            words = line.split()
            try:
                float(words[1])
            except (IndexError, ValueError):
                failures.append(f"{where}: no figure after {command} ({line[:70]})")
                continue
            budgets += 1
    if budgets == 0:
        failures.append(f"{Path(path).name}: holds no port budget")
    return failures, budgets


def read_slacks(path):
    table = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[0] not in ("input", "output") or words[1] not in ("max", "min"):
            raise CheckError(f"{path}:{number}: cannot read '{line[:60]}'")
        table[tuple(words[:3])] = float(words[3])
    if not table:
        raise CheckError(f"{path}: no slack")
    return table


def compare_slacks(reference, handoff, tolerance):
    failures = []
    for key in sorted(set(reference) - set(handoff)):
        failures.append(f"{key[0]} {key[1]} {key[2]}: timed by the project's constraints only")
    for key in sorted(set(handoff) - set(reference)):
        failures.append(f"{key[0]} {key[1]} {key[2]}: timed by the hand-off constraints only")
    worst = 0.0
    for key in sorted(set(reference) & set(handoff)):
        difference = handoff[key] - reference[key]
        worst = max(worst, abs(difference))
        if abs(difference) > tolerance:
            failures.append(f"{key[0]} {key[1]} {key[2]}: slack {handoff[key]:.2f} ps against "
                            f"{reference[key]:.2f} ps")
    return failures, worst


def check(options):
    failures, budgets = check_sdc(options.sdc)
    print(f"handoff-sdc: {options.sdc}: {budgets} port budgets")
    if options.reference_slacks or options.slacks:
        if not (options.reference_slacks and options.slacks):
            raise CheckError("--reference-slacks and --slacks go together")
        reference = read_slacks(options.reference_slacks)
        handoff = read_slacks(options.slacks)
        slack_failures, worst = compare_slacks(reference, handoff, options.tolerance)
        failures += slack_failures
        print(f"handoff-sdc: {len(reference)} port path endpoints, largest slack difference {worst:.3f} ps "
              f"(at most {options.tolerance} ps)")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"handoff-sdc: {Path(options.sdc).name}: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def self_test():
    """The good case must pass and every bad one must fail."""
    good = ["--sdc", "good.sdc", "--reference-slacks", "reference.slacks", "--slacks", "good.slacks"]
    cases = [("good", good, 0),
             ("bad_source.sdc", ["--sdc", "bad_source.sdc"], 1),
             ("bad_reference.sdc", ["--sdc", "bad_reference.sdc"], 1),
             ("bad_moved.slacks", good[:4] + ["--slacks", "bad_moved.slacks"], 1),
             ("bad_missing.slacks", good[:4] + ["--slacks", "bad_missing.slacks"], 1)]
    failed = 0
    for name, arguments, expected in cases:
        command = [sys.executable, __file__] + [str(CASES / word) if not word.startswith("--") else word
                                                for word in arguments]
        result = subprocess.run(command, capture_output=True, text=True)
        outcome = "fails" if result.returncode else "passes"
        if result.returncode == 2 or (result.returncode != 0) != bool(expected):
            failed += 1
            print(f"handoff-sdc: self-test {name} {outcome}, exit {result.returncode}, which is wrong")
            print(result.stdout + result.stderr)
        else:
            reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            print(f"handoff-sdc: self-test {name} {outcome} as it must" + (f" ({reason[0]})" if reason else ""))
    print("handoff-sdc: self-test " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check that a hand-off SDC stands alone and times as the project's.")
    parser.add_argument("--sdc")
    parser.add_argument("--reference-slacks", help="port path slacks under the project's constraints")
    parser.add_argument("--slacks", help="port path slacks under the hand-off constraints")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/handoff_sdc")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not options.sdc:
        parser.error("--sdc is needed")
    try:
        return check(options)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("handoff-sdc: FAIL, the check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())

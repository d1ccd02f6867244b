#!/usr/bin/env python3
# Mutants of the release 1.1 change

"""Plants each mutant of a list in a copy of the patched sources and runs the
testbench on it. A mutant is caught when a run fails. A mutant that does not
apply exactly once, or whose copy does not build, fails the check.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile

COPIED = ("rtl", "tb", "tests", "model")


def read_mutants(path):
    mutants = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split(" @ ")]
            if len(fields) != 4:
                raise SystemExit("%s:%d: four fields expected" % (path, number))
            name, original, mutated, about = fields
            mutants.append((len(mutants) + 1, name, original.replace("\\n", "\n"), mutated.replace("\\n", "\n"), about))
    return mutants


def run_mutant(source, mutant, work, timeout):
    index, name, original, mutated, about = mutant
    folder = os.path.join(work, "mutant%02d" % index)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in COPIED:
        shutil.copytree(os.path.join(source, entry), os.path.join(folder, entry), ignore=shutil.ignore_patterns("build"))
    path = os.path.join(folder, name)
    with open(path) as file:
        text = file.read()
    if text.count(original) != 1:
        return index, "error", "the text occurs %d times in %s" % (text.count(original), name)
    with open(path, "w") as file:
        file.write(text.replace(original, mutated))
    log = os.path.join(folder, "bench.log")
    environment = dict(os.environ, BENCH_BUILD=os.path.join(folder, "build"))
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["bash", "tests/run_bench.sh"], cwd=folder, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return index, "error", "the bench took over %d s" % timeout
    with open(log) as file:
        lines = file.read().splitlines()
    counts = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if any(line.startswith("build failed") for line in lines) or not counts:
        return index, "error", "the mutant does not build or the bench gave no count, see %s" % log
    failed = [line.split()[0] for line in lines if re.match(r"\S+\s+FAIL\s", line)]
    if status != 0 and failed:
        return index, "caught", "by " + ", ".join(failed)
    return index, "survived", counts[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy with rtl/, tb/, tests/ and model/")
    parser.add_argument("--mutants", required=True, help="list of mutants")
    parser.add_argument("--work", default=None, help="folder for the copies (default: a temporary one)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bar", type=float, default=0.87, help="share of mutants that must be caught")
    parser.add_argument("--out", required=True, help="report")
    args = parser.parse_args()

    mutants = read_mutants(args.mutants)
    work = args.work or tempfile.mkdtemp(prefix="eco_mutants")
    print("mutants: %d from %s, copies in %s" % (len(mutants), args.mutants, work), flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_mutant, args.source, mutant, work, args.timeout) for mutant in mutants]
        for future in concurrent.futures.as_completed(futures):
            index, verdict, detail = future.result()
            results[index] = (verdict, detail)
            print("mutants: %2d %s, %s" % (index, verdict, detail), flush=True)

    caught = sum(1 for verdict, _ in results.values() if verdict == "caught")
    errors = sum(1 for verdict, _ in results.values() if verdict == "error")
    share = caught / len(mutants) if mutants else 0.0
    with open(args.out, "w") as file:
        file.write("Mutants of the release 1.1 change, from %s\n\n" % args.mutants)
        for index, name, original, mutated, about in mutants:
            verdict, detail = results[index]
            file.write("%2d %-8s %s: %s (%s)\n" % (index, verdict, name, about, detail))
        file.write("\n%d of %d caught, bar %.0f%%\n" % (caught, len(mutants), 100 * args.bar))
    print("mutants: %d of %d caught, %d errors, bar %.0f%%" % (caught, len(mutants), errors, 100 * args.bar), flush=True)
    return 0 if mutants and errors == 0 and share >= args.bar else 1


if __name__ == "__main__":
    sys.exit(main())

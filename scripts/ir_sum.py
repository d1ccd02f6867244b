#!/usr/bin/env python3
# Static IR drop of both levels

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# The specification's static drop limit for each rail, which the partition
# and the top share, since their drops add
LIMIT_PCT = 3.0
FIGURES = ("ir_drop_pct", "ir_drop_mv")
DROP_TEXT = re.compile(r"^([-+\d.eE]+) ?% \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV")


class ReportError(Exception):
    pass


def figure(figures, name, path):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ReportError(f"{path}: no figure {name}")
    return float(value)


def level_drops(path):
    """Figures of a sign-off report and the drop of each supply net, as (%, mV)"""
    if not path.is_file():
        raise ReportError(f"{path}: no such report; run the level's full sign-off first")
    try:
        report = json.loads(path.read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise ReportError(f"{path}: not readable JSON ({error})")
    figures = {name: figure(report.get("figures", {}), name, path) for name in FIGURES}
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    nets = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: cannot read the item {name}: {item.get('text', '')[:60]!r}")
        nets[name[len("drop/"):]] = (float(match.group(1)), float(match.group(3)))
    if not nets:
        raise ReportError(f"{path}: the check ir has no drop of any supply net")
    worst = max(share for share, _ in nets.values())
    if abs(worst - figures["ir_drop_pct"]) > 1e-3 * max(1.0, worst):
        raise ReportError(f"{path}: ir_drop_pct {figures['ir_drop_pct']:g} is not the largest drop of its nets ({worst:g})")
    return figures, nets


def share(limits):
    """The level's own drop limit from its limits file, if it sets one"""
    try:
        with open(limits, "rb") as file:
            return tomllib.load(file).get("limits", {}).get("ir_drop_pct")
    except (OSError, tomllib.TOMLDecodeError):
        return None


def main():
    parser = argparse.ArgumentParser(description="Add the partition's and the top's static IR drop per supply net.")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off report.json")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    lines = [f"Static IR drop of the partition and the top, added per supply net (at most {LIMIT_PCT:g}% a rail)", ""]
    failed = 0
    passed = 0

    def verdict(ok, text):
        nonlocal failed, passed
        line = f"{'PASS' if ok else 'FAIL'} {text}"
        print(line, flush=True)
        lines.append(line)
        if ok:
            passed += 1
        else:
            failed += 1

    levels = {}
    for level, path in (("pdm_partition", options.partition), ("pdm_top", options.top)):
        print(f"ir: reading {path}", flush=True)
        try:
            levels[level] = level_drops(path)
        except ReportError as error:
            verdict(False, f"{level} report: {error}")

    if len(levels) == 2:
        lines.append(f"{'level':<16}{'ir_drop_pct':>12}{'ir_drop_mv':>12}{'share %':>10}  report")
        for level, path in (("pdm_partition", options.partition), ("pdm_top", options.top)):
            figures, _ = levels[level]
            own = share(Path("signoff") / f"{level}.limits.toml")
            lines.append(f"{level:<16}{figures['ir_drop_pct']:>12.4g}{figures['ir_drop_mv']:>12.4g}"
                         f"{own if own is not None else '-':>10}  {path}")
        lines.append("")

        partition_nets = levels["pdm_partition"][1]
        top_nets = levels["pdm_top"][1]
        results = []
        lines.append(f"{'net':<8}{'partition %':>12}{'top %':>10}{'sum %':>10}{'partition mV':>14}{'top mV':>10}{'sum mV':>10}")
        for net in sorted(set(partition_nets) | set(top_nets)):
            if net not in partition_nets or net not in top_nets:
                missing = "pdm_partition" if net not in partition_nets else "pdm_top"
                lines.append(f"{net:<8}  in one report only")
                results.append((False, f"{net}: no drop in the report of {missing}"))
                continue
            (part_pct, part_mv), (top_pct, top_mv) = partition_nets[net], top_nets[net]
            total = part_pct + top_pct
            lines.append(f"{net:<8}{part_pct:>12.4g}{top_pct:>10.4g}{total:>10.4g}"
                         f"{part_mv:>14.4g}{top_mv:>10.4g}{part_mv + top_mv:>10.4g}")
            results.append((total <= LIMIT_PCT, f"{net}: {total:.4g}% of the supply, {part_pct:.4g}% in the partition "
                                                f"and {top_pct:.4g}% at the top (at most {LIMIT_PCT:g}%)"))
        lines.append("")
        for ok, text in results:
            verdict(ok, text)

    summary = f"{passed} passed, {failed} failed"
    lines.append(summary)
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")
    print(summary)
    print(f"ir: wrote {options.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Level report

import argparse
import re
import sys
from pathlib import Path

# The specification's targets
SLVT_LIMIT_PCT = 28.0
CHANNEL_LIMIT_UM = 10.0
CLOCK_SLEW_LIMIT_PS = 60.0
PORT_OFFSET_LIMIT_PS = 30.0
SLEW_CORNER = "tt"


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
        print(line, flush=True)
        self.lines.append(line)
        if not passed:
            self.failed += 1


def read(path):
    if path is None or not path.is_file():
        return None
    return path.read_text(errors="replace")


def cell_figures(text):
    """Off-list count, SLVT share and clock tree cells under x4 of a cell report"""
    figures = {}
    for key, pattern in [("off_list", r"^off-list instances \(target 0\)\s+(\d+)"),
                         ("slvt", r"^\s+SLVT \(limit [\d.]+%\)\s+\d+\s+([\d.]+)%"),
                         ("weak_tree", r"^clock buffers under x4 \(target 0\)\s+(\d+)"),
                         ("instances", r"^standard cell instances\s+(\d+)")]:
        match = re.search(pattern, text, re.M)
        if match:
            figures[key] = float(match.group(1))
    return figures


def floorplan_lines(text, level):
    """The floorplan check's lines by item, as (verdict, detail)"""
    found = {}
    for verdict, item, detail in re.findall(r"^(PASS|FAIL) %s ([^:]+): (.*)$" % re.escape(level), text, re.M):
        found[item] = (verdict, detail)
    return found


def clock_figures(text):
    """Figures that the clock session of one corner wrote"""
    figures = {"clocks": {}, "ports": {}, "macros": []}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "utilization_pct":
            figures["utilization"] = (float(words[1]), " ".join(words[2:]))
        elif words[0] == "die_um":
            figures["die"] = (float(words[1]), float(words[2]))
        elif words[0] in ("clock", "ports") and len(words) >= 4:
            values = dict(zip(words[2::2], words[3::2]))
            figures["clocks" if words[0] == "clock" else "ports"][words[1]] = values
        elif words[0] == "macro_clock":
            figures["macros"].append((words[1], float(words[2])))
        elif words[0] == "clock_pin_slew":
            figures["slew"] = (float(words[1]), words[3] if len(words) > 3 else "")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Report of one level's final layout against its targets.")
    parser.add_argument("--level", required=True, choices=["pdm_partition", "pdm_top"])
    parser.add_argument("--cells", type=Path, required=True, help="cell report of the final DEF")
    parser.add_argument("--floorplan", type=Path, required=True, help="floorplan check of the final DEF")
    parser.add_argument("--clock", action="append", default=[], metavar="CORNER=FILE",
                        help="figures of the clock session at one corner")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    level = options.level
    checks = Checks()
    body = [f"Level report of {level}", ""]
    print(f"level: report of {level}", flush=True)

    # cell list and Vt share
    text = read(options.cells)
    cells = cell_figures(text) if text else {}
    body.append("Cells")
    body.extend("  " + line for line in (text or f"no cell report at {options.cells}\n").splitlines())
    body.append("")
    if "off_list" in cells:
        checks.check("off-list instances", cells["off_list"] == 0, f"{cells['off_list']:.0f} (target 0)")
    else:
        checks.check("off-list instances", False, f"no count in {options.cells}")
    if "slvt" in cells:
        checks.check("SLVT share", cells["slvt"] <= SLVT_LIMIT_PCT,
                     f"{cells['slvt']:.1f}% of instances (at most {SLVT_LIMIT_PCT:.0f}%)")
    else:
        checks.check("SLVT share", False, f"no share in {options.cells}")
    if "weak_tree" in cells:
        checks.check("clock tree cells", cells["weak_tree"] == 0, f"{cells['weak_tree']:.0f} under x4 (target 0)")
    else:
        checks.check("clock tree cells", False, f"no count in {options.cells}")

    # clock figures of every corner
    corners = {}
    for entry in options.clock:
        corner, _, path = entry.partition("=")
        text = read(Path(path))
        corners[corner] = clock_figures(text) if text else None
        if corners[corner] is None or not corners[corner]["clocks"]:
            checks.check(f"clock figures at {corner}", False, f"missing or unread: {path}")
            corners[corner] = None
    known = [figures for figures in corners.values() if figures]

    # floorplan
    text = read(options.floorplan)
    plan = floorplan_lines(text, level) if text else {}
    body.append("Floorplan")
    utilization = next((figures["utilization"] for figures in known if "utilization" in figures), None)
    if utilization:
        body.append(f"  utilization {utilization[0]:.2f}% ({utilization[1]}; fill and decaps left out)")
    die = next((figures["die"] for figures in known if "die" in figures), None)
    if die:
        body.append(f"  outline {die[0]:.3f} x {die[1]:.3f} um")
    for item in ("outline", "end regions", "channels", "north margin"):
        if item in plan:
            body.append(f"  {item}: {plan[item][1]}")
    body.append("  floorplan check on the final DEF, which counts fill and decaps as cells:")
    body.extend("    " + line for line in (text or f"no output at {options.floorplan}\n").splitlines())
    body.append("")

    if level == "pdm_partition":
        band = re.search(r"\(([\d.]+) to ([\d.]+)% allowed\)", plan.get("utilization", ("", ""))[1])
        if not utilization or not band:
            checks.check("utilization", False, "no figure or no band from the floorplan check")
        else:
            low, high = float(band.group(1)), float(band.group(2))
            checks.check("utilization", low <= utilization[0] <= high,
                         f"{utilization[0]:.2f}% ({low:g} to {high:g}%, the floorplan check's band around 62%)")
    else:
        widths = re.search(r"widths ([\d. ]+) um", plan.get("channels", ("", ""))[1])
        if not widths:
            checks.check("channels", False, "no widths from the floorplan check")
        else:
            values = [float(value) for value in widths.group(1).split()]
            checks.check("channels", max(values) <= CHANNEL_LIMIT_UM,
                         f"widest {max(values):.2f} um of {len(values)} (at most {CHANNEL_LIMIT_UM:g})")
        if "outline" not in plan:
            checks.check("outline", False, "no outline from the floorplan check")
        else:
            checks.check("outline", plan["outline"][0] == "PASS", f"{plan['outline'][1]} (4:1)")

    # clocks
    body.append("Clocks (arrival midway between early and late, ps; the mean is the insertion delay, skew the spread,")
    body.append("and offset the largest distance of a port register from the mean of all registers)")
    body.append(f"  {'corner':<7}{'clock':<10}{'registers':>10}{'mean':>8}{'least':>8}{'largest':>8}{'skew':>8}"
                f"{'port regs':>11}{'least':>8}{'largest':>8}{'offset':>8}")
    for corner, figures in corners.items():
        if not figures:
            body.append(f"  {corner:<7}no figures")
            continue
        for clock, values in figures["clocks"].items():
            ports = figures["ports"].get(clock, {})
            skew = (f"{float(values['largest']) - float(values['least']):.1f}"
                    if "largest" in values and "least" in values else "-")
            body.append(f"  {corner:<7}{clock:<10}{values.get('registers', '-'):>10}{values.get('mean', '-'):>8}"
                        f"{values.get('least', '-'):>8}{values.get('largest', '-'):>8}{skew:>8}"
                        f"{ports.get('registers', '-'):>11}{ports.get('least', '-'):>8}"
                        f"{ports.get('largest', '-'):>8}{ports.get('offset', '-'):>8}")
        for pin, arrival in figures["macros"]:
            body.append(f"  {corner:<7}macro clock pin {pin} at {arrival:.1f}")
        if "slew" in figures:
            body.append(f"  {corner:<7}largest clock-pin slew {figures['slew'][0]:.1f} at {figures['slew'][1]}")
    body.append("")

    slew = corners.get(SLEW_CORNER)
    if slew and "slew" in slew:
        checks.check(f"clock-pin slew at {SLEW_CORNER}", slew["slew"][0] <= CLOCK_SLEW_LIMIT_PS,
                     f"{slew['slew'][0]:.1f} ps at {slew['slew'][1]} (at most {CLOCK_SLEW_LIMIT_PS:g})")
    else:
        checks.check(f"clock-pin slew at {SLEW_CORNER}", False, "no figure")
    for corner, figures in corners.items():
        if not figures:
            continue
        offsets = [(float(values["offset"]), clock, values.get("at", "")) for clock, values in figures["ports"].items()
                   if "offset" in values]
        if not offsets:
            checks.check(f"port registers at {corner}", False, "no register on a port path found")
            continue
        worst = max(offsets)
        checks.check(f"port registers at {corner}", worst[0] <= PORT_OFFSET_LIMIT_PS,
                     f"within {worst[0]:.1f} ps of the mean of {worst[1]} (at most {PORT_OFFSET_LIMIT_PS:g}), "
                     f"worst at {worst[2]}")

    body.append("Targets")
    body.extend(checks.lines)
    summary = f"{len(checks.lines) - checks.failed} passed, {checks.failed} failed"
    body.append(summary)
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(body) + "\n")
    print(summary)
    print(f"level: wrote {options.out}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())

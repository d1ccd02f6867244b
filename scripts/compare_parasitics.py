#!/usr/bin/env python3
"""Estimated against extracted parasitics, net by net."""

import argparse
import statistics
import sys
import tempfile
from pathlib import Path

C_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
BIN_EDGES = [0, 0.25, 0.5, 1, 2, 4, 8, 16, 32, float("inf")]
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "compare_parasitics"


class InputError(Exception):
    pass


class Net:
    __slots__ = ("capacitance", "ground", "coupling", "resistance", "pins")

    def __init__(self, capacitance):
        self.capacitance = capacitance
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.pins = set()


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return (design, nets) with capacitance in fF and resistance in ohm."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    design = None
    c_scale = r_scale = None
    names = {}
    nets = {}
    section = None
    net = None

    def unmap(token):
        if ":" in token:
            instance, pin = token.rsplit(":", 1)
            return f"{plain(names.get(instance, instance))}:{pin}"
        return plain(names.get(token, token))

    with path.open() as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            where = f"{path}:{number}"
            fields = line.split()
            head = fields[0]
            if head in HEADER:
                if head == "*DESIGN":
                    design = line.split(None, 1)[1].strip('"') if len(fields) > 1 else ""
                continue
            if head in ("*C_UNIT", "*R_UNIT"):
                units = C_UNITS if head == "*C_UNIT" else R_UNITS
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise InputError(f"{where}: cannot read the unit '{line}'")
                try:
                    scale = float(fields[1]) * units[fields[2].upper()]
                except ValueError:
                    raise InputError(f"{where}: cannot read the unit '{line}'") from None
                if head == "*C_UNIT":
                    c_scale = scale
                else:
                    r_scale = scale
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
                continue
            if head == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise InputError(f"{where}: a net before the units")
                if len(fields) != 3:
                    raise InputError(f"{where}: cannot read '{line}'")
                name = unmap(fields[1])
                if name in nets:
                    raise InputError(f"{where}: net {name} twice")
                try:
                    net = Net(float(fields[2]) * c_scale)
                except ValueError:
                    raise InputError(f"{where}: cannot read '{line}'") from None
                nets[name] = net
                section = "net"
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise InputError(f"{where}: {head} outside a net")
                section = head[1:].lower()
                continue
            if head == "*END":
                if net is None:
                    raise InputError(f"{where}: *END outside a net")
                net = None
                section = None
                continue
            if section == "map" and len(fields) == 2 and head.startswith("*"):
                names[head] = fields[1]
                continue
            if section == "ports":
                continue
            if section == "conn" and head in ("*I", "*P") and len(fields) >= 3:
                net.pins.add(unmap(fields[1]))
                continue
            if section == "conn" and head == "*N":
                continue
            try:
                if section == "cap" and len(fields) == 3:
                    net.ground += float(fields[2]) * c_scale
                    continue
                if section == "cap" and len(fields) == 4:
                    net.coupling += float(fields[3]) * c_scale
                    continue
                if section == "res" and len(fields) == 4:
                    net.resistance += float(fields[3]) * r_scale
                    continue
            except ValueError:
                pass
            raise InputError(f"{where}: cannot read '{line}'")
    if net is not None:
        raise InputError(f"{path}: the last net has no *END")
    if not nets:
        raise InputError(f"{path}: no net")
    return design, nets


def read_sample(paths):
    names = []
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"{path}: missing")
        for line in Path(path).read_text().splitlines():
            line = line.split("#")[0].strip()
            if line:
                names.append(plain(line))
    names = sorted(set(names))
    if not names:
        raise InputError(f"the sample ({', '.join(str(p) for p in paths)}) names no net")
    return names


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def compare(estimate_path, reference_path, sample_paths, total_tolerance, net_tolerance, net_share,
            net_floor=0.0, same_pins=False):
    """Print the comparison and return True when it passes."""
    sample = read_sample(sample_paths) if sample_paths else []
    print(f"compare: reading {estimate_path}", flush=True)
    design, estimate = read_spef(estimate_path)
    print(f"compare: reading {reference_path}", flush=True)
    ref_design, reference = read_spef(reference_path)
    failures = []
    if design != ref_design:
        raise InputError(f"design {design} against {ref_design}")

    common = sorted(set(estimate) & set(reference))
    if not common:
        raise InputError("no net in both files")
    matched = [n for n in common if estimate[n].pins == reference[n].pins]
    print(f"compare: design {design}, {len(estimate)} nets estimated, {len(reference)} in the reference, "
          f"{len(common)} in both, {len(matched)} of them with the same pins")
    names = matched if same_pins else common
    names = [n for n in names if reference[n].capacitance > 0]
    if not names:
        raise InputError("no net with capacitance in the reference to compare")
    scope = "nets in both with the same pins" if same_pins else "nets in both"

    # Whole level
    total = sum(estimate[n].capacitance for n in names)
    ref_total = sum(reference[n].capacitance for n in names)
    resistance = sum(estimate[n].resistance for n in names)
    ref_resistance = sum(reference[n].resistance for n in names)
    ratio = total / ref_total
    ratios = [estimate[n].capacitance / reference[n].capacitance for n in names]
    print()
    print(f"level, {len(names)} {scope}")
    print(f"{'figure':<26} {'estimate':>14} {'reference':>14} {'ratio':>8}")
    print(f"{'capacitance':<26} {total:>11.1f} fF {ref_total:>11.1f} fF {ratio:>8.4f}")
    print(f"{'  of it coupling':<26} {sum(estimate[n].coupling for n in names):>11.1f} fF "
          f"{sum(reference[n].coupling for n in names):>11.1f} fF")
    if ref_resistance > 0:
        print(f"{'resistance':<26} {resistance / 1e3:>10.1f} kohm{ref_resistance / 1e3:>10.1f} kohm"
              f"{resistance / ref_resistance:>8.4f}")
    print(f"net ratio median {statistics.median(ratios):.4f}, 10% {percentile(ratios, 0.1):.4f}, "
          f"90% {percentile(ratios, 0.9):.4f}")
    inside = abs(ratio - 1) <= total_tolerance
    print(f"capacitance ratio {ratio:.4f} against 1 +- {total_tolerance:g}: {'inside' if inside else 'OUTSIDE'}")
    if not inside:
        failures.append(f"level capacitance ratio {ratio:.4f} lies outside 1 +- {total_tolerance:g}")

    # By size of net
    print()
    print("by the reference's capacitance of the net")
    print(f"{'net capacitance':<18} {'nets':>7} {'estimate fF':>12} {'reference fF':>13} {'ratio':>7} "
          f"{'median':>7} {'inside':>7}")
    for low, high in zip(BIN_EDGES, BIN_EDGES[1:]):
        group = [n for n in names if low <= reference[n].capacitance < high]
        if not group:
            continue
        part = sum(estimate[n].capacitance for n in group)
        ref_part = sum(reference[n].capacitance for n in group)
        group_ratios = [estimate[n].capacitance / reference[n].capacitance for n in group]
        share = sum(abs(estimate[n].capacitance - reference[n].capacitance)
                    <= max(net_tolerance * reference[n].capacitance, net_floor) for n in group) / len(group)
        label = f"{low:g} to {high:g} fF" if high != float("inf") else f"{low:g} fF and more"
        print(f"{label:<18} {len(group):>7} {part:>12.1f} {ref_part:>13.1f} {part / ref_part:>7.3f} "
              f"{statistics.median(group_ratios):>7.3f} {share:>7.1%}")

    # Sampled nets
    if sample_paths:
        print()
        print(f"sampled nets, {len(sample)}, each within 1 +- {net_tolerance:g} or {net_floor:g} fF")
        print(f"{'net':<48} {'estimate fF':>12} {'reference fF':>13} {'ratio':>7}  pins")
        inside_count = 0
        sample_sums = [0.0, 0.0]
        for name in sample:
            if name not in estimate or name not in reference:
                where = "the estimate" if name not in estimate else "the reference"
                failures.append(f"sampled net {name} is missing from {where}")
                print(f"{name:<48} missing from {where}")
                continue
            if reference[name].capacitance <= 0:
                failures.append(f"sampled net {name} has no capacitance in the reference")
                print(f"{name:<48} no capacitance in the reference")
                continue
            net_ratio = estimate[name].capacitance / reference[name].capacitance
            difference = estimate[name].capacitance - reference[name].capacitance
            ok = abs(difference) <= max(net_tolerance * reference[name].capacitance, net_floor)
            inside_count += ok
            sample_sums[0] += estimate[name].capacitance
            sample_sums[1] += reference[name].capacitance
            pins = "same" if estimate[name].pins == reference[name].pins else "differ"
            print(f"{name:<48} {estimate[name].capacitance:>12.3f} {reference[name].capacitance:>13.3f} "
                  f"{net_ratio:>7.3f}  {pins}{'' if ok else '  OUTSIDE'}")
        share = inside_count / len(sample)
        if sample_sums[1] > 0:
            print(f"sampled nets together {sample_sums[0]:.1f} fF against {sample_sums[1]:.1f} fF, "
                  f"ratio {sample_sums[0] / sample_sums[1]:.4f}")
        print(f"{inside_count} of {len(sample)} sampled nets inside ({share:.1%}), {net_share:.0%} needed")
        if share < net_share:
            failures.append(f"{share:.1%} of the sampled nets inside 1 +- {net_tolerance:g} or {net_floor:g} fF, "
                            f"{net_share:.0%} needed")

    print()
    for failure in failures:
        print(f"compare: FAIL {failure}")
    print(f"compare: result {'FAIL' if failures else 'PASS'}")
    return not failures


def self_test():
    """Run the comparison on the cases and see each verdict come out as expected."""
    reference = CASES / "reference.spef"
    sample = CASES / "sample.txt"
    text = (CASES / "estimate.spef").read_text()
    limits = (0.05, 0.15, 0.75, 0.0)
    high = text.replace("*D_NET *15 0.00047", "*D_NET *15 0.00065")
    cases = [
        ("estimate within the tolerances", text, [sample], limits, True),
        ("one sampled net 30% high, three of four inside", high, [sample], limits, True),
        ("the same with every sampled net needed", high, [sample], (0.05, 0.15, 1.0, 0.0), False),
        ("the same with a floor of 0.2 fF", high, [sample], (0.05, 0.15, 1.0, 0.2), True),
        ("every net 8% high", text.replace("*C_UNIT 1 PF", "*C_UNIT 1.08 PF"), [sample], limits, False),
        ("a sampled net missing", text, [CASES / "sample_missing.txt"], limits, False),
        ("an empty sample", text, [CASES / "sample_empty.txt"], limits, False),
        ("a sample file missing", text, [CASES / "absent.txt"], limits, False),
        ("an unreadable line", text.replace("*CAP\n", "*CAP\n1 *12:1\n", 1), [sample], limits, False),
        ("a value that is no number", text.replace("2 *12:1 0.00112", "2 *12:1 0.0o112"), [sample], limits, False),
        ("another design", text.replace('*DESIGN "case"', '*DESIGN "other"'), [sample], limits, False),
        ("no capacitance unit", text.replace("*C_UNIT 1 PF\n", ""), [sample], limits, False),
        ("a net cut short", text[:text.rindex("*END")], [sample], limits, False),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, body, samples, (total, net, share, floor), good in cases:
            print(f"self-test: {label}", flush=True)
            path = Path(folder) / "estimate.spef"
            path.write_text(body)
            try:
                result = compare(path, reference, samples, total, net, share, floor)
            except InputError as error:
                print(f"compare: error {error}")
                result = False
            verdict = "as expected" if result == good else "WRONG"
            print(f"self-test: {label}: {'passes' if result else 'fails'}, {verdict}")
            failed += result != good
    print(f"self-test: {'PASS' if not failed else 'FAIL'}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The check passes when the level's capacitance ratio over the nets of both files lies within "
               "--total-tolerance of 1 and at least --net-share of the sampled nets lie within --net-tolerance "
               "of their reference, or within --net-floor fF where that is more.")
    parser.add_argument("--estimate", type=Path, help="SPEF of the estimate")
    parser.add_argument("--reference", type=Path, help="SPEF of the extraction it must agree with")
    parser.add_argument("--nets", type=Path, nargs="+", help="files of sampled net names, one a line")
    parser.add_argument("--total-tolerance", type=float, default=0.03,
                        help="largest departure of the level's capacitance ratio from 1")
    parser.add_argument("--net-tolerance", type=float, default=0.25,
                        help="largest departure of a sampled net's capacitance ratio from 1")
    parser.add_argument("--net-floor", type=float, default=0.1,
                        help="difference in fF that a sampled net may always have")
    parser.add_argument("--net-share", type=float, default=0.95,
                        help="share of the sampled nets that must lie within --net-tolerance")
    parser.add_argument("--same-pins", action="store_true",
                        help="compare the level only over nets whose pins are the same in both files")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if options.self_test:
        return 0 if self_test() else 1
    if not options.estimate or not options.reference or not options.nets:
        parser.error("--estimate, --reference and --nets are needed")
    try:
        passed = compare(options.estimate, options.reference, options.nets, options.total_tolerance,
                         options.net_tolerance, options.net_share, options.net_floor, options.same_pins)
    except (InputError, OSError) as error:
        print(f"compare: error {error}")
        print("compare: result FAIL")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

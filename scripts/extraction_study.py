#!/usr/bin/env python3
"""Where two extractions of one layout differ, by routing layer and by via.

Reads the routed wires of each net from the DEF (length on each layer, in
um, and the number of vias) and the total capacitance of each net from two
SPEF files of that DEF. A least-squares fit over all nets then gives each
extraction's capacitance per um of each layer and per via, and a fit of the
difference gives how much of it each layer and the vias carry. The figures
of the record on the hand-off extraction come from this script.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_spef import read_spef  # noqa: E402

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def_wires(path):
    """nets[name] = ({layer: um}, vias, pins) from the NETS section."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.index("END NETS", start.end())
    nets = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        header, _, wiring = statement.partition("+ ROUTED")
        name = header.split()[1].replace("\\", "")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header.split("+")[0]))
        lengths = {}
        vias = 0
        for segment in re.split(r"\bNEW\b", wiring) if wiring else []:
            segment = segment.split("+")[0].strip()
            if not segment:
                continue
            layer = segment.split()[0]
            body = segment[len(layer):]
            if "RECT" in body:
                body = body.split("RECT")[0]
            points = POINT.findall(body)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    lengths[layer] = lengths.get(layer, 0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
            rest = POINT.sub(" ", body).split()
            vias += sum(1 for token in rest if token not in ("MASK",) and not token.isdigit())
        nets[name] = (lengths, vias, pins)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="the extraction studied")
    parser.add_argument("--reference", type=Path, required=True, help="the extraction it is read against")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    options = parser.parse_args()

    wires = read_def_wires(options.def_path)
    _, studied = read_spef(options.spef)
    _, reference = read_spef(options.reference)
    names = sorted(n for n in reference if n in studied and n in wires and reference[n][0] > 0)
    columns = options.layers + ["via"]
    matrix = numpy.array([[wires[n][0].get(layer, 0.0) for layer in options.layers] + [wires[n][1]] for n in names])
    outside = sum(v for n in names for layer, v in wires[n][0].items() if layer not in options.layers)
    if outside:
        print(f"note: {outside:.1f} um of wire on layers outside {' '.join(options.layers)} is left out of the fit")
    totals = matrix.sum(axis=0)
    lines = [f"Capacitance by layer and via, {options.spef} against {options.reference}, {len(names)} nets of "
             f"{options.def_path}", "",
             f"{'item':<6} {'amount':>10} {'reference':>12} {'studied':>12} {'difference':>12} {'share':>8}",
             f"{'':<6} {'um, vias':>10} {'fF each':>12} {'fF each':>12} {'fF in all':>12} {'':>8}"]
    fits = {}
    for label, table in (("reference", reference), ("studied", studied)):
        values = numpy.array([table[n][0] for n in names])
        fits[label] = numpy.linalg.lstsq(matrix, values, rcond=None)[0]
    difference = numpy.array([studied[n][0] - reference[n][0] for n in names])
    excess = numpy.linalg.lstsq(matrix, difference, rcond=None)[0]
    parts = excess * totals
    for index, column in enumerate(columns):
        lines.append(f"{column:<6} {totals[index]:>10.0f} {fits['reference'][index]:>12.4f} "
                     f"{fits['studied'][index]:>12.4f} {parts[index]:>12.1f} {parts[index] / difference.sum():>8.1%}")
    lines.append("")
    lines.append(f"difference over all nets {difference.sum():.1f} fF, of which the fit holds {parts.sum():.1f} fF")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

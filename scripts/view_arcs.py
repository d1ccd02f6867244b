#!/usr/bin/env python3
"""Print the arcs of one pin in Liberty timing views, side by side.

For each view and each timing group of the pin: its timing type, related
pin, and for each table its name, its index values and its first row, so
that two views of one cell can be read against each other point by point.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import ViewError, blocks  # noqa: E402


def pin_arcs(path, pin):
    text = Path(path).read_text()
    templates = {}
    for name, body in blocks(text, "lu_table_template"):
        templates[name] = [item.replace(" ", "") for item in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
    for name, body in blocks(text, "pin"):
        if name != pin:
            continue
        arcs = []
        for _, timing in blocks(body, "timing"):
            related = re.search(r"\brelated_pin\s*:\s*\"([^\"]*)\"", timing)
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", timing)
            tables = []
            for match in re.finditer(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", timing):
                tables.append((match.group(1), templates.get(match.group(2), []), match.group(3).replace(" ", "")))
            arcs.append((kind.group(1) if kind else "combinational", related.group(1) if related else "", tables))
        return arcs
    raise ViewError(f"{path}: no pin {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--pin", required=True)
    parser.add_argument("views", nargs="+", type=Path)
    options = parser.parse_args()
    try:
        for view in options.views:
            print(f"{view}, pin {options.pin}")
            for kind, related, tables in pin_arcs(view, options.pin):
                print(f"  {kind} from {related or '-'}")
                for name, indices, first in tables:
                    print(f"    {name}: index {' / '.join(indices) or 'scalar'}; first row {first}")
    except (ViewError, OSError) as error:
        print(f"arcs: error {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

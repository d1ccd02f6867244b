#!/usr/bin/env python3
"""Model checks: matrix row continuity and package constants."""

import cmath
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdm_matrix  # noqa: E402

NORM_ONE = 1 << 14
COEF_ONE = 1 << 10

# A row may turn by at most this much between two refreshes of a steady channel.
ROW_TURN_LIMIT_DEG = 5.0


def normal(n1, n2, n3):
    length = math.sqrt(n1 * n1 + n2 * n2 + n3 * n3)
    return tuple(round(NORM_ONE * value / length) for value in (n1, n2, n3))


def rows(matrix):
    f11 = complex(matrix[0], matrix[1]) / COEF_ONE
    f12 = complex(matrix[2], matrix[3]) / COEF_ONE
    f21 = complex(matrix[4], matrix[5]) / COEF_ONE
    f22 = complex(matrix[6], matrix[7]) / COEF_ONE
    return ((f11, f12), (f21, f22))


def row_turn_deg(row, previous):
    inner = row[0] * previous[0].conjugate() + row[1] * previous[1].conjugate()
    return abs(math.degrees(cmath.phase(inner)))


def stokes_matrix(normal_value):
    """Equation (3) of the Stokes reference as printed, rows phased by q/2."""
    n1, n2, n3 = (value / NORM_ONE for value in normal_value)
    p = 0.5 * math.atan2(math.hypot(n2, n3), n1)
    q = math.atan2(n3, n2)
    f11 = math.cos(p) * cmath.exp(0.5j * q)
    f12 = math.sin(p) * cmath.exp(-0.5j * q)
    f21 = -math.sin(p) * cmath.exp(0.5j * q)
    f22 = math.cos(p) * cmath.exp(-0.5j * q)
    return tuple(round(COEF_ONE * part) for value in (f11, f12, f21, f22) for part in (value.real, value.imag))


def largest_turn(matrices):
    worst = 0.0
    for previous, current in zip(matrices, matrices[1:]):
        for row, before in zip(rows(current), rows(previous)):
            worst = max(worst, row_turn_deg(row, before))
    return worst


CASES = {
    "q flips near the reset normal": [normal(1.0, 0.01, 0.002), normal(1.0, -0.01, 0.002), normal(1.0, 0.01, -0.002)],
    "q wraps through 180 degrees": [normal(0.5, -0.8, 0.01), normal(0.5, -0.8, -0.01), normal(0.5, -0.8, 0.01)],
    "slow drift through the pole": [normal(1.0, 0.02 * math.cos(k / 3.0), 0.02 * math.sin(k / 3.0)) for k in range(24)],
}


def main():
    passed = 0
    failed = 0

    # check row continuity of the matrix unit's model
    for name, normals in CASES.items():
        turn = largest_turn(pdm_matrix.matrices(normals))
        ok = turn <= ROW_TURN_LIMIT_DEG
        print(f"{'PASS' if ok else 'FAIL'} row continuity, {name}: largest row turn {turn:.2f} deg")
        passed += ok
        failed += not ok

    # show that the check sees the jump of the plain equation
    turn = largest_turn([stokes_matrix(value) for value in CASES["q flips near the reset normal"]])
    ok = turn > ROW_TURN_LIMIT_DEG
    print(f"{'PASS' if ok else 'FAIL'} the plain equation (3) turns its rows by {turn:.1f} deg, which the check must reject")
    passed += ok
    failed += not ok

    # check the package's derived constants
    package = (ROOT / "rtl" / "pdm_pkg.sv").read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package):
        values[name] = eval(expression, {}, dict(values))
    checks = [
        ("tracker within its 13-cycle budget", values["TRK_SNAP_LAT"] <= 12),
        ("delay line holds the matrix latch", values["MTX_LATCH"] == values["BLOCK_LEN"] + values["MTX_READY"] + 5 and values["MTX_LATCH"] < 256),
        ("lane latency after the latch", values["LANE_LAT"] > values["MTX_LATCH"]),
        ("total latency", values["TOTAL_LAT"] == values["PART_LAT"] + 13),
    ]
    for name, ok in checks:
        print(f"{'PASS' if ok else 'FAIL'} package: {name}")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# outline_cases.py : DEF headers that the outline check must judge
# ============================================================================

# Each case NAME is written as NAME.def with NAME.expected, the line that
# check_outline.py must print for it: OUTLINE PASS, or the FAIL line that
# names the fault. The case "missing" has no DEF.

import argparse
import sys
from decimal import Decimal
from pathlib import Path


def database(corners, units):
    return [(int(x * units), int(y * units)) for x, y in corners]


def label(point, units):
    return "(" + ",".join(format((Decimal(value) / units).normalize(), "f") for value in point) + ")"


def header(units, points, die_area=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rnc ;"]
    if units is not None:
        lines.append(f"UNITS DISTANCE MICRONS {units} ;")
    if die_area is not None:
        lines.append(die_area)
    elif points is not None:
        lines.append("DIEAREA " + " ".join(f"( {x} {y} )" for x, y in points) + " ;")
    lines += ["COMPONENTS 0 ;", "END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", required=True, help="expected corners in um, as 'x,y x,y ...'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = [tuple(Decimal(value) for value in word.split(",")) for word in args.corners.split()]
    if len(corners) != 6:
        sys.exit(f"outline_cases.py: {len(corners)} corners given, the cases are built on the L's 6")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = {}

    # the L, clockwise from its fourth corner, on a finer grid
    units = 2000
    points = database(corners, units)
    backwards = list(reversed(points))
    turned = backwards[2:] + backwards[:2]
    cases["good"] = (header(units, turned), "OUTLINE PASS")

    # the bounding box as a rectangle of two points
    units = 1000
    points = database(corners, units)
    low = (min(x for x, _ in points), min(y for _, y in points))
    high = (max(x for x, _ in points), max(y for _, y in points))
    cases["box"] = (header(units, [low, high]),
                    f"FAIL DIEAREA is a rectangle, {label(low, units)} to {label(high, units)}")

    # the notch's inner corner one grid step north
    moved = list(points)
    moved[3] = (moved[3][0], moved[3][1] + 1)
    cases["moved"] = (header(units, moved), f"FAIL corner {label(moved[3], units)} in DIEAREA, not expected")

    cases["no_units"] = (header(None, points), "FAIL no UNITS DISTANCE MICRONS before the first section")
    cases["no_diearea"] = (header(units, None), "FAIL no DIEAREA before the first section")

    # one point without its y
    garbled = "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in points[:2]) + f" ( {points[2][0]} ) ;"
    text = header(units, None, garbled)
    cases["garbled"] = (text, f"FAIL line {text.splitlines().index(garbled) + 1} unparsable: {garbled}")

    # a grid of 0.1 um, on which the notch's edge at 166.05 um cannot lie
    units = 10
    coarse = [(int(x * units), int(y * units)) for x, y in corners]
    notch = next(corner for corner in corners if any(value * units % 1 for value in corner))
    cases["coarse"] = (header(units, coarse),
                       f"FAIL expected corner {format(notch[0], 'f')},{format(notch[1], 'f')} "
                       f"is off the DEF's grid of 0.1 um")

    missing = out / "missing.def"
    missing.unlink(missing_ok=True)
    (out / "missing.expected").write_text(f"FAIL no DEF at {missing}\n")

    for name, (text, expected) in cases.items():
        (out / f"{name}.def").write_text(text)
        (out / f"{name}.expected").write_text(expected + "\n")
    print(f"outline_cases.py: {len(cases) + 1} cases in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_outline.py : die polygon of a DEF against the frozen corners
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

UNITS_LINE = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "FILLS", "GROUPS")


class OutlineError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_corners(text):
    corners = []
    for word in text.split():
        try:
            x, y = word.split(",")
            corners.append((Decimal(x), Decimal(y)))
        except (ValueError, InvalidOperation):
            raise OutlineError(f"expected corner '{word}' is not x,y in um")
    if len(corners) < 4:
        raise OutlineError(f"{len(corners)} expected corners given, a die needs at least 4")
    if len(set(corners)) != len(corners):
        raise OutlineError("an expected corner is given twice")
    return corners


# The header ends at the first section; the die area never follows one.
def read_header(path):
    units = None
    die_area = None
    statement = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if statement is not None:
                statement[1].append(line)
                if ";" in line:
                    die_area = statement
                    statement = None
                continue
            if not words:
                continue
            if words[0] in SECTIONS or words[:2] == ["END", "DESIGN"]:
                break
            if words[0] == "UNITS":
                match = UNITS_LINE.match(line)
                if not match:
                    raise OutlineError(f"line {number} unparsable: {line.strip()}")
                if units is not None:
                    raise OutlineError(f"line {number}: a second UNITS statement")
                units = int(match.group(1))
            elif words[0] == "DIEAREA":
                if die_area is not None:
                    raise OutlineError(f"line {number}: a second DIEAREA statement")
                statement = (number, [line])
                if ";" in line:
                    die_area = statement
                    statement = None
    if statement is not None:
        raise OutlineError(f"DIEAREA of line {statement[0]} has no closing ';'")
    if units is None or units == 0:
        raise OutlineError("no UNITS DISTANCE MICRONS before the first section")
    if die_area is None:
        raise OutlineError("no DIEAREA before the first section")
    return units, die_area


def die_points(die_area):
    number, lines = die_area
    text = " ".join(line.strip() for line in lines)
    body = text[len("DIEAREA"):text.index(";")].strip()
    points = [(int(x), int(y)) for x, y in POINT.findall(body)]
    if POINT.sub("", body).strip() or len(points) < 2:
        raise OutlineError(f"line {number} unparsable: {text}")
    return points


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def micron(value, units):
    return format((Decimal(value) / units).normalize(), "f")


def label(point, units):
    return f"({micron(point[0], units)},{micron(point[1], units)})"


# Corners are compared in database units, so an expected corner off the
# DEF's grid fails instead of being rounded onto it.
def on_grid(corner, units):
    point = []
    for value in corner:
        scaled = value * units
        if scaled != scaled.to_integral_value():
            raise OutlineError(f"expected corner {format(corner[0], 'f')},{format(corner[1], 'f')} "
                               f"is off the DEF's grid of {micron(1, units)} um")
        point.append(int(scaled))
    return tuple(point)


def compare(points, expected, units):
    failures = []
    corners = points
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        failures.append(f"DIEAREA is a rectangle, {label(points[0], units)} to {label(points[1], units)}")

    for point in sorted({point for point in corners if corners.count(point) > 1}):
        failures.append(f"corner {label(point, units)} is listed twice in DIEAREA")
    if len(points) > 2:
        for start, end in zip(points, points[1:] + points[:1]):
            if start[0] != end[0] and start[1] != end[1]:
                failures.append(f"edge {label(start, units)} to {label(end, units)} runs along neither x nor y")

    if len(corners) != len(expected):
        failures.append(f"DIEAREA has {len(corners)} corners, {len(expected)} expected")
    for point in expected:
        if point not in corners:
            failures.append(f"corner {label(point, units)} expected, not in DIEAREA")
    for point in corners:
        if point not in expected:
            failures.append(f"corner {label(point, units)} in DIEAREA, not expected")
    return corners, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", required=True, help="expected corners in um, as 'x,y x,y ...'")
    parser.add_argument("def_path")
    args = parser.parse_args()

    print(f"OUTLINE DEF {args.def_path}")
    try:
        if not Path(args.def_path).is_file():
            raise OutlineError(f"no DEF at {args.def_path}")
        units, die_area = read_header(args.def_path)
        points = die_points(die_area)
        expected = [on_grid(corner, units) for corner in read_corners(args.corners)]
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL cannot read {args.def_path}: {error}")
        print("OUTLINE FAIL")
        return 1
    except OutlineError as error:
        print(f"FAIL {error}")
        print("OUTLINE FAIL")
        return 1

    print(f"OUTLINE units {units} per um, DIEAREA of {len(points)} points: "
          + " ".join(label(point, units) for point in points))
    corners, failures = compare(points, expected, units)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("OUTLINE FAIL")
        return 1
    print(f"OUTLINE {len(corners)} corners as expected")
    print("OUTLINE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

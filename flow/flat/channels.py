#!/usr/bin/env python3
# ============================================================================
# channels.py : widths of the channels between partitions at the top
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# DEF orientations that turn a block by a quarter
TURNED = {"E", "W", "FE", "FW"}


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if kind and kind.group(1) == "BLOCK" and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    corners = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    blocks = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match or match.group(2) not in sizes:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not place:
            raise ValueError(f"partition {name} is not placed")
        width, height = sizes[master]
        if place.group(3) in TURNED:
            width, height = height, width
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        blocks[name] = (x, y, x + width, y + height)
    return corners, blocks


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def channels(blocks, die):
    found = []
    names = sorted(blocks)
    for first in names:
        for second in names:
            a, b = blocks[first], blocks[second]
            # b east of a, or b north of a, facing over a common length
            for axis in (0, 1):
                across = 1 - axis
                gap = b[axis] - a[axis + 2]
                low = max(a[across], b[across])
                high = min(a[across + 2], b[across + 2])
                if gap < 0 or high <= low:
                    continue
                if axis == 0:
                    region = (a[2], low, b[0], high)
                else:
                    region = (low, a[3], high, b[1])
                between = [other for other in names if other not in (first, second)
                           and blocks[other][0] < region[2] and blocks[other][2] > region[0]
                           and blocks[other][1] < region[3] and blocks[other][3] > region[1]]
                if between:
                    continue
                margin = 1e-3
                points = [((region[0] + region[2]) / 2, (region[1] + region[3]) / 2),
                          (region[0] + margin, region[1] + margin), (region[2] - margin, region[3] - margin),
                          (region[0] + margin, region[3] - margin), (region[2] - margin, region[1] + margin)]
                plain = gap == 0 or all(inside(die, x, y) for x, y in points)
                found.append((first, second, "east" if axis == 0 else "north", gap, high - low, plain))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the partitions' outlines")
    parser.add_argument("--max-um", type=float, required=True, help="widest channel allowed")
    parser.add_argument("--partitions", type=int, required=True, help="number of partitions expected")
    args = parser.parse_args()

    failures = []
    try:
        sizes = block_sizes(args.lef)
        if not sizes:
            raise ValueError(f"no block macro in {', '.join(args.lef)}")
        die, blocks = read_def(args.def_file, sizes)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("CHANNELS FAIL")
        return 1

    if len(blocks) != args.partitions:
        failures.append(f"{len(blocks)} partitions placed, {args.partitions} expected")
    for first in sorted(blocks):
        for second in sorted(blocks):
            a, b = blocks[first], blocks[second]
            if first < second and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"{first} and {second} overlap")

    found = channels(blocks, die)
    plain = [channel for channel in found if channel[5]]
    print(f"{'from':<10} {'to':<10} {'side':<6} {'width um':>9} {'length um':>10}")
    for first, second, side, gap, length, is_plain in found:
        note = "" if is_plain else "  not a channel: leaves the die"
        print(f"{first:<10} {second:<10} {side:<6} {gap:>9.3f} {length:>10.3f}{note}")
        if is_plain and gap > args.max_um + 1e-6:
            failures.append(f"channel from {first} to {second} ({side}) is {gap:.3f} um wide, over {args.max_um:g} um")
    if not plain:
        failures.append("no channel between partitions found")
    else:
        widest = max(plain, key=lambda channel: channel[3])
        print(f"widest channel {widest[3]:.3f} um, from {widest[0]} to {widest[1]}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("CHANNELS FAIL" if failures else "CHANNELS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# abstract_outline.py : abstract obstructions cut to the die outline
# ============================================================================

# The abstract writer obstructs the die's bounding box on every layer. For a
# die that is no rectangle, such as the top's L, each obstruction is cut to
# the rectangles that make up the die, so that the notch stays free for the
# level above. A LEF macro has no polygonal size, so SIZE keeps the box.

import argparse
import re
import sys
from pathlib import Path


def die_polygon(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["DIEAREA"]:
                if units is None:
                    raise ValueError(f"{def_path}: DIEAREA before UNITS")
                pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                points = [(int(x) / units, int(y) / units) for x, y in pairs]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
            if words[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"{def_path}: no DIEAREA")


# Horizontal slabs between the polygon's distinct y values, each split into
# the x intervals inside it; equal neighbours are merged.
def outline_rectangles(points):
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            raise ValueError("the die outline is not rectilinear")
    levels = sorted({y for _, y in points})
    slabs = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        intervals = list(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][2] == bottom and slabs[-1][0] == intervals:
            slabs[-1][2] = top
        else:
            slabs.append([intervals, bottom, top])
    return [(left, bottom, right, top) for intervals, bottom, top in slabs
            for left, right in intervals]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def cut_obstructions(lines, rectangles):
    result = []
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            for left, bottom, right, top in rectangles:
                cut = (max(x0, left), max(y0, bottom), min(x1, right), min(y1, top))
                if cut[0] < cut[2] and cut[1] < cut[3]:
                    result.append(f"{indent}RECT  {' '.join(number(value) for value in cut)} ;\n")
            continue
        elif inside and words[:1] != ["LAYER"] and words:
            raise ValueError(f"unexpected obstruction line: {line.strip()}")
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    try:
        rectangles = outline_rectangles(die_polygon(args.def_path))
        lines = Path(args.lef_in).read_text().splitlines(keepends=True)
        if not any(line.split()[:1] == ["OBS"] for line in lines):
            raise ValueError(f"{args.lef_in}: no OBS section")
        cut = cut_obstructions(lines, rectangles)
    except (OSError, ValueError) as error:
        print(f"abstract_outline.py: {error}", file=sys.stderr)
        return 1

    Path(args.lef_out).write_text("".join(cut))
    print(f"abstract_outline.py: obstructions cut to {len(rectangles)} outline rectangles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# macro_placement.py : placed SRAM macros of a DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.S | re.M)
PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", re.S | re.M)
RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", re.S | re.M)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# Orientations as steps on a direction vector: rotate 90 counter-clockwise,
# mirror in x (y negated), mirror in y (x negated).
STEPS = {"R90": lambda x, y: (-y, x), "MX": lambda x, y: (x, -y), "MY": lambda x, y: (-x, y)}
ORIENTATIONS = {"N": [], "W": ["R90"], "S": ["R90", "R90"], "E": ["R90", "R90", "R90"],
                "FN": ["MY"], "FS": ["MX"], "FW": ["MX", "R90"], "FE": ["MY", "R90"]}
EDGES = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}


def read_lef(path):
    macros = {}
    for match in MACRO.finditer(path.read_text()):
        name, body = match.groups()
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise ValueError(f"{path}: macro {name} has no SIZE")
        width, height = float(size.group(1)), float(size.group(2))
        edges = set()
        for pin in PIN.finditer(body):
            if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                continue
            for rect in RECT.finditer(pin.group(2)):
                x1, y1, x2, y2 = map(float, rect.groups())
                touching = [(x1 <= 0.0, (-1, 0)), (x2 >= width, (1, 0)),
                            (y1 <= 0.0, (0, -1)), (y2 >= height, (0, 1))]
                edges.update(edge for hit, edge in touching if hit)
        macros[name] = (width, height, edges)
    if not macros:
        raise ValueError(f"{path}: no MACRO found")
    return macros


def turn(edge, orientation):
    x, y = edge
    for step in ORIENTATIONS[orientation]:
        x, y = STEPS[step](x, y)
    return EDGES[(x, y)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    macros = {}
    for lef in args.lefs:
        macros.update(read_lef(Path(lef)))

    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        print("error: DEF lacks UNITS, DIEAREA or COMPONENTS", file=sys.stderr)
        return 1
    scale = float(units.group(1))
    left, bottom, right, top = (int(v) / scale for v in die.groups())
    print(f"die {right - left:.3f} x {top - bottom:.3f} um")

    counts = Counter()
    rows = []
    for name, master, rest in COMPONENT.findall(section.group(2)):
        if master not in macros:
            continue
        location = LOCATION.search(rest)
        if not location:
            print(f"error: macro {name} is not placed", file=sys.stderr)
            return 1
        status, x, y, orientation = location.groups()
        if orientation not in ORIENTATIONS:
            print(f"error: macro {name} has unknown orientation {orientation}", file=sys.stderr)
            return 1
        width, height, edges = macros[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        pins = "/".join(sorted(turn(edge, orientation) for edge in edges)) or "none"
        rows.append((name, master, int(x) / scale, int(y) / scale, width, height, orientation, status, pins))
        counts[master] += 1
    if not rows:
        print("error: no macro of the given LEFs is placed in the DEF", file=sys.stderr)
        return 1

    print(f"{'instance':<24} {'master':<18} {'x':>9} {'y':>9} {'x_end':>9} {'y_end':>9} {'orient':<6} {'status':<6} pin_edge")
    for name, master, x, y, width, height, orientation, status, pins in sorted(rows):
        print(f"{name:<24} {master:<18} {x:9.3f} {y:9.3f} {x + width:9.3f} {y + height:9.3f} "
              f"{orientation:<6} {status:<6} {pins}")
    print()
    total = 0.0
    for master, count in sorted(counts.items()):
        width, height, _ = macros[master]
        total += count * width * height
        print(f"{master:<18} {count:3d} x {width:.3f} x {height:.3f} um = {count * width * height:9.1f} um2")
    print(f"{'macro area':<18} {sum(counts.values()):3d} macros{'':>17}= {total:9.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# route_markers.py : router's markers of the top, sorted by place
# ============================================================================

import argparse
import re
import sys


def die_corners(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        sys.exit(f"route_markers.py: no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) != 6:
        sys.exit(f"route_markers.py: the die of {def_path} has {len(points)} corners, not the six of an L")
    return points


def notch_edges(points):
    # The two edges of the L that meet at its reflex corner.
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        sys.exit("route_markers.py: the die has no single inner corner")
    return inner[0], width, height


def markers(report_path):
    found = []
    current = None
    with open(report_path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("violation type:"):
                current = {"type": line.split(":", 1)[1].strip()}
                found.append(current)
            elif line.startswith("srcs:") and current is not None:
                current["sources"] = line.split(":", 1)[1].split()
            elif line.startswith("comment:") and current is not None:
                continue
            elif line.startswith("bbox") and current is not None:
                match = re.match(
                    r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
                if not match:
                    sys.exit(f"route_markers.py: unparsed line in {report_path}: {line}")
                current["box"] = tuple(float(value) for value in match.groups()[:4])
                current["layer"] = match.group(5)
            else:
                sys.exit(f"route_markers.py: unparsed line in {report_path}: {line}")
    for marker in found:
        if "box" not in marker or "sources" not in marker:
            sys.exit(f"route_markers.py: a marker of {report_path} has no sources or box")
    return found


def on_notch(marker, corner, width, height):
    x0, y0, x1, y1 = marker["box"]
    notch_x, notch_y = corner
    # A short against the notch is drawn 2 nm wide across the edge, and an
    # end-of-line keep-out up to 50 nm inside it.
    tolerance = 0.005
    depth = 0.05
    on_west = x0 >= notch_x - depth and x1 <= notch_x + tolerance and y0 >= notch_y - tolerance
    on_south = y0 >= notch_y - depth and y1 <= notch_y + tolerance and x0 >= notch_x - tolerance
    nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
    others = [source for source in marker["sources"] if not source.startswith("net:")]
    edge_net = len(nets) == 1 and (nets[0].startswith("link_") or nets[0] in ("VDD", "VSS"))
    return (on_west or on_south) and edge_net and others == ["obstruction:"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--list-only", action="store_true",
                        help="list the markers away from the notch without failing")
    args = parser.parse_args()

    corner, width, height = notch_edges(die_corners(args.def_file))
    found = markers(args.report)
    notch = [marker for marker in found if on_notch(marker, corner, width, height)]
    elsewhere = [marker for marker in found if marker not in notch]
    kinds = {}
    for marker in notch:
        key = f"{marker['type']} on {marker['layer']}"
        kinds[key] = kinds.get(key, 0) + 1
    print(f"router markers {len(found)}: {len(notch)} between a link pin or a supply rail and the die's notch edge, {len(elsewhere)} elsewhere")
    for key in sorted(kinds):
        print(f"  {kinds[key]:5d}  {key}")
    for marker in elsewhere[:20]:
        print(f"  elsewhere: {marker['type']} on {marker['layer']} at {marker['box']} ({' '.join(marker['sources'])})")
    if elsewhere and not args.list_only:
        sys.exit(1)


if __name__ == "__main__":
    main()

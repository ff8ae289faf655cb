#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed partition against its floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
import tomllib
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
TAP_DISTANCE_UM = 30.0
ROW_HEIGHT_UM = 0.27
PIN_EDGE_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
FLIP = {"N": "FS", "FN": "S"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_size(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        name, value = line.split()
        values[name] = float(value)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip():
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if name:
                components[name.group(1)] = (name.group(2), None, None, None)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layers = re.findall(r"LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }

    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    special_layers = set(re.findall(r"\b(M\d+|V\d+)\b", section(text, "SPECIALNETS")))
    return units, die, components, pins, nets, special_layers


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--size", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-edge", choices=("north", "south"), help="in place of the setting")
    args = parser.parse_args()

    config = read_config(args.config)
    if args.pin_edge:
        config["PIN_EDGE"] = args.pin_edge
    size = read_size(args.size)
    limits = tomllib.loads(Path(args.limits).read_text())
    lef = read_lef_sizes(args.lef)
    _, die, components, pins, nets, special_layers = read_def(args.def_file)
    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"{'ok  ' if passed else 'FAIL'}  {name:<22} {detail}")

    print(f"read {args.def_file}: {len(components)} components, {len(pins)} pins, {len(nets)} nets")

    # utilization at the start
    core_area = size["core_width_um"] * size["core_height_um"]
    start = (size["cell_area_um2"] + size["macro_area_um2"]) / core_area
    check("start_utilization", abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
          and float(config.get("START_UTILIZATION", "0")) == TARGET_UTILIZATION,
          f"{100 * start:.2f}% of {size['core_width_um']:.3f} x {size['core_height_um']:.3f} um "
          f"(setting {config.get('START_UTILIZATION')})")
    width, height = die[2] - die[0], die[3] - die[1]
    check("outline", abs(width - size["core_width_um"] - 20 * 0.054) < 1e-3
          and abs(height - size["core_height_um"] - 2 * ROW_HEIGHT_UM) < 1e-3
          and round(width / 0.054, 6).is_integer() and round(size["core_height_um"] / ROW_HEIGHT_UM, 6).is_integer(),
          f"die {width:.3f} x {height:.3f} um on the site grid")

    # macros and their keep-outs
    def box(name):
        master, x, y, orient = components[name]
        w, h = lef[master]
        return (x, y, x + w, y + h)

    data_master, tag_master = config["DATA_MACRO"], config["TAG_MACRO"]
    data = {}
    tags = []
    for name, (master, x, y, orient) in components.items():
        if master == data_master:
            row, quarter = (int(n) for n in re.findall(r"\d+", name)[:2])
            data[(row, quarter)] = name
        elif master == tag_master:
            tags.append(name)
    faults = []
    if len(data) != 8 or len(tags) != 4:
        faults.append(f"{len(data)} data and {len(tags)} tag macros")
    north = config.get("PIN_EDGE", "north") == "north"
    channel = float(config["DATA_CHANNEL"])
    for quarter in range(4):
        if (0, quarter) not in data or (1, quarter) not in data:
            continue
        left, right = data[(0, quarter)], data[(1, quarter)]
        left_orient, right_orient = components[left][3], components[right][3]
        if PIN_EDGE_SIDE.get(left_orient) != "east" or PIN_EDGE_SIDE.get(right_orient) != "west":
            faults.append(f"quarter {quarter}: pin edges {left_orient}/{right_orient} do not face each other")
        wanted = ("FN", "N") if north else ("S", "FS")
        if (left_orient, right_orient) != wanted:
            faults.append(f"quarter {quarter}: orientations {left_orient}/{right_orient}, expected {'/'.join(wanted)}")
        gap = box(right)[0] - box(left)[2]
        if abs(gap - channel) > 0.06 or abs(box(right)[1] - box(left)[1]) > 1e-3:
            faults.append(f"quarter {quarter}: channel {gap:.3f} um, expected {channel}")
    near = [box(data[(r, q)])[1] for r in (0, 1) for q in (0, 1) if (r, q) in data]
    far = [box(data[(r, q)])[1] for r in (0, 1) for q in (2, 3) if (r, q) in data]
    if near and far and (min(near) <= max(far) if north else max(near) >= min(far)):
        faults.append("quarters 0 and 1 do not lie along the pin edge")
    for name in tags:
        if components[name][3] != ("N" if north else "FS") or abs(box(name)[2] - die[2]) > 0.6:
            faults.append(f"tag {name} is not on the east edge with pins west")
    check("macro_orientation", not faults, "; ".join(faults) or "4 facing pairs, tags together on the east edge")

    halo_x, halo_y = float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"])
    keepouts = [box(n) for n, c in components.items() if c[0] in (data_master, tag_master)]
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if master in (data_master, tag_master) or master not in lef or x is None:
            continue
        w, h = lef[master]
        for left, bottom, right, top in keepouts:
            if x < right + halo_x - 1e-6 and x + w > left - halo_x + 1e-6 and y < top + halo_y - 1e-6 and y + h > bottom - halo_y + 1e-6:
                intruders.append(name)
                break
    check("keepouts", not intruders, f"{len(intruders)} cells inside a macro halo of {halo_x} x {halo_y} um"
          + (f", such as {intruders[0]}" if intruders else ""))

    # taps along each row
    taps = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master.startswith("TAPCELL") and x is not None:
            taps[round(y / ROW_HEIGHT_UM)].append(x)
    for row in taps.values():
        row.sort()
    far_cells = []
    for name, (master, x, y, orient) in components.items():
        if x is None or master in (data_master, tag_master) or master.startswith("TAPCELL"):
            continue
        row = taps.get(round(y / ROW_HEIGHT_UM), [])
        index = bisect_left(row, x)
        nearest = min((abs(row[i] - x) for i in (index - 1, index) if 0 <= i < len(row)), default=None)
        if nearest is None or nearest > TAP_DISTANCE_UM:
            far_cells.append(name)
    check("taps", not far_cells, f"{len(far_cells)} cells farther than {TAP_DISTANCE_UM} um from a tap in their row")

    # pins and layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    edge_y = die[3] if north else die[1]
    wrong_side, wrong_layer, unplaced = [], [], []
    supply_faults = []
    for name, pin in pins.items():
        numbers = [layer_number(layer) for layer in pin["layers"]]
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {supply_layer}:
                supply_faults.append(f"{name} on {' '.join(sorted(set(pin['layers'])))}")
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        if abs(pin["at"][1] - edge_y) > 0.1:
            wrong_side.append(name)
        if any(n is None or n < 2 or n > layer_number(top_layer) for n in numbers):
            wrong_layer.append(name)
    supply_nets = {p["use"] for p in pins.values() if p["use"] in ("POWER", "GROUND")}
    if supply_nets != {"POWER", "GROUND"}:
        supply_faults.append("no power and ground pins")
    check("pin_side", not wrong_side and not unplaced,
          f"{len(wrong_side)} signal pins off the {config.get('PIN_EDGE')} edge, {len(unplaced)} unplaced")
    check("pin_layers", not wrong_layer, f"{len(wrong_layer)} signal pins outside M2 to {top_layer}")
    check("supply_pins", not supply_faults, "; ".join(supply_faults) or f"supply pins on {supply_layer}")
    high = sorted(l for l in special_layers if l.startswith("M") and layer_number(l) > layer_number(supply_layer))
    check("routing_layers", config.get("MAX_ROUTING_LAYER") == top_layer and not high,
          f"signals to {config.get('MAX_ROUTING_LAYER')} (limit {top_layer}), grid layers {' '.join(sorted(special_layers))}")

    # scan chains
    scan_in = config["SCAN_IN_PORTS"].split()
    scan_out = config["SCAN_OUT_PORTS"].split()
    scan_en = config["SCAN_ENABLE_PORT"]
    net_of = {}
    loads = defaultdict(list)
    drivers = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    scan_masters = re.compile(config.get("SCAN_FLOP_REGEX", r"^SDFH"))
    flops = {n for n, c in components.items() if scan_masters.search(c[0])}
    plain = [n for n, c in components.items() if re.match(r"^(DFF|ASYNC_DFF)", c[0])]
    passes = re.compile(r"^(BUF|HB|INV|CKINV)")
    inverter = re.compile(r"^(INV|CKINV)")

    def onward(net, seen):
        """Scan loads reached from a net, through inserted buffers and inverters."""
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin, 0))
            elif inst in flops and pin == "SI":
                found.append((inst, "SI", 0))
            elif inst in components and passes.match(components[inst][0]) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    inverts = 1 if inverter.match(components[inst][0]) else 0
                    found += [(i, p, k + inverts) for i, p, k in onward(out, seen)]
        return found

    chain_faults = []
    seen_flops = set()
    lengths = []
    for start, end in zip(scan_in, scan_out):
        net = net_of.get(("PIN", start))
        length = 0
        while True:
            hops = [h for h in onward(net, {net}) if h[0] != "PIN" or h[1] == end] if net else []
            if len(hops) != 1:
                chain_faults.append(f"{start}: {len(hops)} successors after {length} flops")
                break
            inst, pin, _ = hops[0]
            if inst == "PIN":
                break
            if inst in seen_flops:
                chain_faults.append(f"{start}: loop at {inst}")
                break
            seen_flops.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        lengths.append(length)
    missing = len(flops - seen_flops)
    if missing:
        chain_faults.append(f"{missing} scan flops in no chain")
    if plain:
        chain_faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if lengths and max(lengths) - min(lengths) > 0.02 * max(lengths) + 2:
        chain_faults.append(f"unbalanced lengths {lengths}")
    check("scan_chains", not chain_faults, "; ".join(chain_faults) or f"{len(lengths)} chains of {lengths} flops")

    enable_net = net_of.get(("PIN", scan_en))
    reached = {}
    stack = [(enable_net, 0)] if enable_net else []
    visited = set()
    while stack:
        net, inversions = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for inst, pin in nets.get(net, []):
            if inst in flops and pin == "SE":
                reached[inst] = inversions
            elif inst in components and passes.match(components[inst][0]) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out:
                    stack.append((out, inversions + (1 if inverter.match(components[inst][0]) else 0)))
    inverted = [n for n, k in reached.items() if k % 2]
    check("scan_enable", len(reached) == len(flops) and not inverted,
          f"{len(reached)} of {len(flops)} SE pins on {scan_en}, {len(inverted)} through an odd number of inverters")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

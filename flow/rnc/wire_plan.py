#!/usr/bin/env python3
# ==============================================================================
# wire_plan.py : top-level wire budget from the floorplan settings
# ==============================================================================
"""Wire budget of the top-level floorplan."""

import argparse
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# Pitches of the signal layers, the supply shapes of flow/rnc/pdn.tcl in each
# layer's direction (width, shapes per period, period, where), and the load
# limits of the plan against the capacity that follows from them.
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
STRAPS = {
    "M2": (0.018, 1, 0.270),             # one rail on every row edge
    "M5": (0.120, 2, 5.4),
    "M6": (0.288, 2, 5.4),
}
CHANNEL_LIMIT = 0.60
STRIP_LIMIT = 0.75


def strap_share(layer, width, count, period):
    """Share of a layer's tracks that its supply shapes block; a shape takes
    the tracks under it and one beside it."""
    tracks = math.ceil(width / PITCH[layer] - 1e-9) + 1
    return count * tracks / (period / PITCH[layer])


class Capacity:
    """Signal tracks per micrometre, counted once, as the router sees them
    after fastroute.tcl: raw tracks less the supply straps, less M2's pin
    access and every upper layer's via stacks."""

    def __init__(self, settings):
        straps = dict(STRAPS)
        straps["M7"] = (settings["RNC_M7_STRAP_WIDTH"], 2, settings["RNC_M7_STRAP_PITCH"])
        adjustment = {layer: settings["RNC_CLIMB_VIAS"] for layer in PITCH}
        adjustment["M2"] = settings["RNC_PIN_ACCESS"]
        self.per_um = {}
        for layer, pitch in PITCH.items():
            share = strap_share(layer, *straps[layer]) if layer in straps else 0.0
            self.per_um[layer] = (1.0 / pitch) * (1.0 - share) * (1.0 - adjustment[layer])
        self.horizontal = sum(self.per_um[layer] for layer in HORIZONTAL)
        self.vertical = sum(self.per_um[layer] for layer in VERTICAL)
        self.m7 = self.per_um["M7"]


# ------------------------------------------------------------------------------
# Bus widths
# ------------------------------------------------------------------------------
LANE = 256 + 16 + 1                      # node, tag, retry
RESPONSE = LANE + 4                      # and the one-hot port valid
FILL = 4 + 3 + 36 + 256                  # index, generation, pointer, node
FILL_CONTROL = 2                         # fill_valid, fill_ready
SLOT = 2 + 36 + 16                       # port, pointer, tag
SLOT_CONTROL = 2                         # req_valid, own_grant
MISS = 1 + 4 + 3 + 36 + 1                # valid, index, generation, pointer, ready
OWN = 1 + 2 + 2                          # own_req valid, kind, port
CONTROL = 2 + 1 + 2 + 2                  # status, reset, scan in and out
SHARED_CONTROL = 2 + 2                   # cfg pulses, scan_en, test_mode
CROSSBAR = 2 * 2 * SLOT                  # port candidates crossing a row of the hub

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
PERIOD = 1111
SETUP_UNCERTAINTY = 35
WIRE_PS_PER_UM = 0.55                    # repeated wire at the slow corner

# Port groups: budget that the partition's SDC leaves outside it (the
# tighter one where valid and data have their own), the
# longest route, and the top's logic on it (clock to output, gates, setup).
BUDGETS = [
    ("req_*, own_grant",    915, "port 0 to any bank",    290),
    ("fill_* inputs",       820, "assembler to any bank", 120),
    ("cfg_*",               750, "hub to any bank",        90),
    ("miss_ready",          735, "any bank to arbiter",   150),
    ("rsp_*",               815, "any bank to port 3",    140),
    ("miss_* outputs",      820, "any bank to arbiter",   150),
    ("fill_ready",          785, "assembler to any bank", 150),
    ("own_req_*, status_*", 805, "any bank to hub",        90),
]
# The lanes gate the responses with select registers of their own, so a
# bank's port valid drives only the lane's valid chain and needs no
# allowance for fan-out. Clock OCV: the hub's and a far bank's clocks share
# only the trunk's root and stem, about 440 ps each side at 5 %, rounded up.
CLOCK_OCV = 50

# Partition pin farthest along each group's route, from the partition's west
# edge (um)
PIN_X = {"req": 101.5, "rsp": 105.6, "fill": 2.1, "miss": 112.6, "own": 102.2}

ROW = 0.270
OUTLINE = (664.2, 332.1)                 # frozen at RTL freeze
COLUMN_GRID = 0.432                      # common to the sites and the M5 tracks
WALKER_PIN_STEP = 2 * 0.048
WALKER_PORT_PINS = 328


def read_settings(config):
    settings = {}
    for line in config.read_text().splitlines():
        match = re.match(r"\s*export\s+(RNC_\w+)\s*\??=\s*([0-9.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def read_lef_size(lef, macro):
    text = lef.read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)" % macro, text, re.S)
    if not match:
        sys.exit(f"wire_plan: no SIZE for {macro} in {lef}")
    return float(match.group(1)), float(match.group(2))


def down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def nearest(value, grid):
    return round(value / grid) * grid


def center(span):
    return (span[0] + span[1]) / 2


class Plan:
    """Outline, regions and bus routes of the top, snapped as geometry.tcl does."""

    def __init__(self, settings, bank_width, bank_height):
        s = settings
        self.bank_w = bank_width
        self.bank_h = bank_height
        self.capacity = Capacity(settings)
        self.south = nearest(s["RNC_SOUTH_STRIP"], ROW)
        self.row_channels = [down(s["RNC_ROW_CHANNEL_1"], ROW), down(s["RNC_ROW_CHANNEL_2"], ROW)]
        self.north = nearest(s["RNC_NORTH_STRIP"], ROW)
        self.height = self.south + 3 * bank_height + sum(self.row_channels) + self.north
        if round(self.height / ROW) % 2:
            self.north += ROW
            self.height += ROW
        self.width = 2 * self.height
        self.notch_x = self.height
        self.notch_y = self.height / 2

        # rows and the bands between them (bottom y, top y)
        y = self.south
        self.rows = []
        self.bands = [(0.0, self.south)]
        for index in range(3):
            self.rows.append((y, y + bank_height))
            y += bank_height
            if index < 2:
                self.bands.append((y, y + self.row_channels[index]))
                y += self.row_channels[index]
        self.bands.append((y, self.height))

        # columns (west x, east x); the notch strip takes the rounding
        x_a = down(self.height - 2 * bank_width - s["RNC_COLUMN_CHANNEL"] - s["RNC_NOTCH_STRIP"], COLUMN_GRID)
        x_b = down(x_a + bank_width + s["RNC_COLUMN_CHANNEL"], COLUMN_GRID)
        self.walker_strip = x_a
        self.column_channel = x_b - x_a - bank_width
        self.notch_strip = self.notch_x - x_b - bank_width
        self.columns = [(x_a, x_a + bank_width), (x_b, x_b + bank_width)]
        x_6 = down(x_b + bank_width + s["RNC_LEG_CHANNEL"], COLUMN_GRID)
        x_7 = down(x_6 + bank_width + s["RNC_LEG_CHANNEL"], COLUMN_GRID)
        self.leg_channel = x_6 - x_b - bank_width
        self.south_banks = [(x_6, x_6 + bank_width), (x_7, x_7 + bank_width)]
        self.link_hub = (self.rows[0][1], self.notch_y)

        # walker ports from the south corner, clock and reset between 1 and 2
        span = WALKER_PORT_PINS * WALKER_PIN_STEP
        self.ports = []
        y = self.south + 1.0
        for port in range(4):
            self.ports.append((y, y + span))
            y += span + (2.0 + 2 * 0.144 if port == 1 else 0.0)

    def sites(self):
        """Lower-left corner, orientation and pin edge of every bank."""
        sites = {}
        for row in range(3):
            for column in range(2):
                bank = 2 * row + column
                orient, facing = ("MX", "south strip") if row == 0 else \
                    ("R0", "channel 2" if row == 1 else "north strip")
                sites[bank] = (self.columns[column][0], self.rows[row][0], orient, facing)
        for index, span in enumerate(self.south_banks):
            sites[6 + index] = (span[0], self.rows[0][0], "MX", "south strip")
        return sites

    # --------------------------------------------------------------------------
    # Named routes
    # --------------------------------------------------------------------------
    def routes(self):
        """Horizontal runs (band, x from, x to, wires, name) and vertical runs
        (region, y from, y to, wires, name)."""
        horizontal = []
        vertical = []
        south_y = self.south / 2
        channel_2_y = center(self.bands[2])
        north_y = center(self.bands[3])
        hub_x = self.walker_strip / 2
        hub_y = (self.ports[1][0] + self.ports[2][1]) / 2
        column_x = [center(c) for c in self.columns]
        bank_x = [center(s) for s in self.south_banks]
        notch_x = self.notch_x - self.notch_strip / 2
        link_y = center(self.link_hub)
        port_y = [center(p) for p in self.ports]
        over = {0: ("column A", "column B"), 6: ("bank 6", "bank 7")}

        def run(band, x0, x1, wires, name):
            horizontal.append((band, min(x0, x1), max(x0, x1), wires, name))

        def rise(region, y0, y1, wires, name):
            vertical.append((region, min(y0, y1), max(y0, y1), wires, name))

        # Route R: every lane runs west in the south strip from the segments
        # under banks 6 and 7 and climbs the walker strip to its port. The
        # south row's responses enter it at their pins; the middle row's
        # descend on M7 from channel 2 and the north row's from the north
        # strip, over every row below them.
        for lane in range(4):
            run(0, hub_x, bank_x[1], LANE, f"lane {lane}")
            rise("walker strip", south_y, port_y[lane], LANE, f"lane {lane}")
        for column in over[0]:
            rise(column, channel_2_y, south_y, RESPONSE, "middle-row response")
            rise(column, north_y, south_y, RESPONSE, "north-row response")

        # Route F: the fill leaves the assembler at the notch's inner corner.
        # F-N climbs the notch strip and runs west in the north strip, where
        # the north row reads it and where one tap over each column drives
        # the middle row's copy down M7 over the north row to channel 2. F-S
        # descends over bank 6 and runs in the south strip to the south row.
        run("link", notch_x, bank_x[0], FILL + 8 * FILL_CONTROL, "fill")
        rise("notch strip", link_y, north_y, FILL + 4 * FILL_CONTROL, "fill F-N")
        run(3, column_x[0], notch_x, FILL + 2 * FILL_CONTROL, "fill F-N")
        run(2, column_x[0], notch_x, 2 * FILL_CONTROL, "fill valid and ready of the middle row")
        for column in over[0]:
            rise(column, north_y, channel_2_y, FILL, "fill of the middle row from its tap")
        rise("bank 6", link_y, south_y, FILL + 4 * FILL_CONTROL, "fill F-S")
        run(0, column_x[0], bank_x[1], FILL + 4 * FILL_CONTROL, "fill F-S")

        # Route S: one slot bus to each bank from the arbiter east of ports
        # 1 and 2: up the walker strip and east along channel 2 to the
        # middle row, on up and east in the north strip to the north row,
        # down and east in the south strip to the south row.
        slot = SLOT + SLOT_CONTROL
        rise("walker strip", hub_y, south_y, 4 * slot, "slots of the south row")
        rise("walker strip", hub_y, north_y, 2 * slot, "slots of the north row")
        rise("walker strip", hub_y, channel_2_y, 2 * slot, "slots of the middle row")
        for x in column_x + bank_x:
            run(0, hub_x, x, slot, "slot")
        for x in column_x:
            run(3, hub_x, x, slot, "slot of the north row")
            run(2, hub_x, x, slot, "slot of the middle row")

        # Route M: misses of the south row run east in the south strip and
        # climb over bank 6 to the arbiter, and bank 7's over itself; the
        # middle row's run east along channel 2 and the north row's along
        # the north strip, and both descend the notch strip.
        run(0, column_x[0], bank_x[0], MISS, "miss of bank 0")
        run(0, column_x[1], bank_x[0], MISS, "miss of bank 1")
        rise("bank 6", south_y, link_y, 3 * MISS, "misses of banks 0, 1, 6")
        rise("bank 7", south_y, link_y, MISS, "miss of bank 7")
        run("link", bank_x[1], notch_x, MISS, "miss of bank 7")
        for x in column_x:
            run(3, x, notch_x, MISS, "miss of the north row")
            run(2, x, notch_x, MISS, "miss of the middle row")
        rise("notch strip", north_y, link_y, 4 * MISS, "misses of the middle and north rows")

        # Route C: own-slot pushes, status and bank control to the hub along
        # the strip or channel that each bank's pins face
        own = OWN + CONTROL
        for x in column_x + bank_x:
            run(0, hub_x, x, own, "own slots and control")
        run(0, hub_x, bank_x[1], SHARED_CONTROL, "shared control")
        rise("walker strip", hub_y, south_y, 4 * own + SHARED_CONTROL, "own slots and control")
        for x in column_x:
            run(3, hub_x, x, own, "own slots and control of the north row")
            run(2, hub_x, x, own, "own slots and control of the middle row")
        run(2, hub_x, column_x[1], SHARED_CONTROL, "shared control")
        run(3, hub_x, column_x[1], SHARED_CONTROL, "shared control")
        rise("walker strip", hub_y, north_y, 2 * own + SHARED_CONTROL, "own slots and control")
        rise("walker strip", hub_y, channel_2_y, 2 * own, "own slots and control of the middle row")

        # walker hub: port candidates between the ports and the arbiter
        rise("walker strip", port_y[0], hub_y, CROSSBAR, "crossbar")
        return horizontal, vertical

    def longest_paths(self):
        """Longest top-side route of each partition port group, in um, over
        every bank on the group's own route and to the pin farthest along
        it."""
        south_y = self.south / 2
        north_y = center(self.bands[3])
        channel_2_y = center(self.bands[2])
        link_y = center(self.link_hub)
        notch_x = self.notch_x - self.notch_strip / 2
        hub_x = self.walker_strip / 2
        # the arbiter stands east of ports 1 and 2
        arbiter_x = self.walker_strip - 10.0
        arbiter_y = (self.ports[1][0] + self.ports[2][1]) / 2
        port_0_y = center(self.ports[0])
        port_3_y = center(self.ports[3])
        assembler_x = self.south_banks[0][0] + 30.0
        west = {0: self.columns[0][0], 1: self.columns[1][0], 2: self.columns[0][0], 3: self.columns[1][0],
                4: self.columns[0][0], 5: self.columns[1][0], 6: self.south_banks[0][0],
                7: self.south_banks[1][0]}
        row_y = {0: south_y, 1: south_y, 6: south_y, 7: south_y, 2: channel_2_y, 3: channel_2_y,
                 4: north_y, 5: north_y}

        def pin(bank, group):
            return west[bank] + PIN_X[group]

        def slot(bank):
            climb = abs(row_y[bank] - arbiter_y) + abs(port_0_y - arbiter_y)
            return climb + (arbiter_x - hub_x) + (pin(bank, "req") - arbiter_x)

        def response(bank):
            # down M7 from the pins of the upper rows, west in the south strip
            return (row_y[bank] - south_y) + (pin(bank, "rsp") - hub_x) + (port_3_y - south_y)

        def fill(bank):
            if bank in (0, 1, 6, 7):
                return (link_y - south_y) + abs(assembler_x - pin(bank, "fill"))
            down = north_y - channel_2_y if bank in (2, 3) else 0.0
            return (assembler_x - notch_x) + (north_y - link_y) + (notch_x - pin(bank, "fill")) + down

        def miss(bank):
            if bank in (0, 1, 6, 7):
                return abs(self.south_banks[0][0] + 60.0 - pin(bank, "miss")) + (link_y - south_y)
            return (notch_x - pin(bank, "miss")) + (row_y[bank] - link_y)

        def own(bank):
            return (pin(bank, "own") - arbiter_x) + abs(row_y[bank] - arbiter_y)

        banks = range(8)
        return {
            "port 0 to any bank": max(slot(b) for b in banks),
            "any bank to port 3": max(response(b) for b in banks),
            "assembler to any bank": max(fill(b) for b in banks),
            "any bank to arbiter": max(miss(b) for b in banks),
            "any bank to hub": max(own(b) for b in banks),
            "hub to any bank": max(slot(b) - abs(port_0_y - arbiter_y) for b in banks),
        }


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, default=Path(__file__).with_name("config.mk"))
    parser.add_argument("--lef", type=Path, help="partition LEF; default: the planned size")
    parser.add_argument("--check", action="store_true", help="exit 1 if a region is over its limit")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one floorplan setting")
    args = parser.parse_args()

    settings = read_settings(args.config)
    for item in args.set:
        name, value = item.split("=")
        settings[name] = float(value)
    missing = [name for name in ("RNC_PIN_ACCESS", "RNC_CLIMB_VIAS", "RNC_M7_STRAP_WIDTH",
                                 "RNC_M7_STRAP_PITCH") if name not in settings]
    if missing:
        sys.exit(f"wire_plan: no setting {', '.join(missing)} in {args.config}")
    if args.lef:
        bank_w, bank_h = read_lef_size(args.lef, "rnc_bank")
    else:
        bank_w, bank_h = settings["RNC_BANK_WIDTH"], settings["RNC_BANK_HEIGHT"]
    plan = Plan(settings, bank_w, bank_h)
    if abs(plan.width - OUTLINE[0]) > 1e-3 or abs(plan.height - OUTLINE[1]) > 1e-3:
        print(f"Outline {plan.width:.3f} x {plan.height:.3f} um is not the frozen {OUTLINE[0]} x {OUTLINE[1]} um")
        return 1
    capacity = plan.capacity
    horizontal, vertical = plan.routes()
    over = []

    print(f"Outline {plan.width:.2f} x {plan.height:.2f} um, notch from ({plan.notch_x:.2f}, {plan.notch_y:.2f}), "
          f"partition {bank_w:.3f} x {bank_h:.3f} um\n")
    print("Signal tracks per um after straps, pin access and via stacks\n")
    print(table(["Layer", "Raw /um", "Counted /um"],
                [[layer, f"{1 / PITCH[layer]:.1f}", f"{capacity.per_um[layer]:.1f}"] for layer in PITCH]))
    print(f"\nAcross: {capacity.horizontal:.1f} /um; up: {capacity.vertical:.1f} /um; "
          f"M7 over a partition: {capacity.m7:.1f} /um")

    def check(name, load, tracks, limit):
        if load == 0:
            return "0"
        share = load / tracks if tracks > 0 else float("inf")
        if share > limit:
            over.append(f"{name} at {100 * share:.0f}% (limit {100 * limit:.0f}%)")
        return f"{load} ({100 * share:.0f}%)"

    # horizontal wires across vertical cuts
    cuts = [("column A", center(plan.columns[0])),
            ("column channel", plan.columns[0][1] + plan.column_channel / 2),
            ("column B", center(plan.columns[1])),
            ("leg channel", plan.columns[1][1] + plan.leg_channel / 2),
            ("bank 6", center(plan.south_banks[0])),
            ("bank 7", center(plan.south_banks[1]))]
    rows = []
    names = ["south strip", "channel 1", "channel 2", "north strip"]
    for index, (low, high) in enumerate(plan.bands):
        limit = CHANNEL_LIMIT if index in (1, 2) else STRIP_LIMIT
        # channel 1 is closed to the layers along it
        tracks = 0.0 if index == 1 else (high - low) * capacity.horizontal
        row = [names[index], f"{high - low:.2f}", f"{tracks:.0f}", f"{100 * limit:.0f}%"]
        for cut, x in cuts:
            if index > 0 and x > plan.notch_x:
                row.append("none")
                continue
            load = sum(w for band, x0, x1, w, _ in horizontal if band == index and x0 < x < x1)
            row.append(check(f"{names[index]} at {cut}", load, tracks, limit))
        rows.append(row)
    link_tracks = (plan.link_hub[1] - plan.link_hub[0]) * capacity.horizontal
    row = ["link hub", f"{plan.link_hub[1] - plan.link_hub[0]:.2f}", f"{link_tracks:.0f}", "75%"]
    for cut, x in cuts:
        if x < plan.notch_x - plan.notch_strip:
            row.append("none")
            continue
        load = sum(w for band, x0, x1, w, _ in horizontal if band == "link" and x0 < x < x1)
        row.append(check(f"link hub at {cut}", load, link_tracks, STRIP_LIMIT))
    rows.append(row)
    print("\nHorizontal wires across vertical cuts\n")
    print(table(["Band", "Height um", "Tracks", "Limit"] + [f"At {name}" for name, _ in cuts], rows))

    # vertical wires across horizontal cuts
    widths = {
        "walker strip": (plan.walker_strip * capacity.vertical, STRIP_LIMIT),
        "column A": (bank_w * capacity.m7, STRIP_LIMIT),
        "column channel": (plan.column_channel * capacity.m7, CHANNEL_LIMIT),
        "column B": (bank_w * capacity.m7, STRIP_LIMIT),
        "notch strip": (plan.notch_strip * capacity.vertical, STRIP_LIMIT),
        "leg channel": (plan.leg_channel * capacity.m7, CHANNEL_LIMIT),
        "bank 6": (bank_w * capacity.m7, STRIP_LIMIT),
        "bank 7": (bank_w * capacity.m7, STRIP_LIMIT),
    }
    regions = ["walker strip", "column A", "column channel", "column B", "notch strip"]
    cut_rows = [("port 1 pins", center(plan.ports[1])), ("port 3 pins", center(plan.ports[3]))]
    cut_rows += [(f"{name} row", center(span)) for name, span in zip(("south", "middle", "north"), plan.rows)]
    rows = []
    for name, y in cut_rows:
        row = [name, f"{y:.1f}"]
        for region in regions:
            if region == "notch strip" and y < plan.link_hub[1]:
                row.append("none")
                continue
            tracks, limit = widths[region]
            load = sum(w for r, y0, y1, w, _ in vertical if r == region and y0 < y < y1)
            row.append(check(f"{region} at {name}", load, tracks, limit))
        rows.append(row)
    print("\nVertical wires across horizontal cuts through the west leg\n")
    print(table(["Cut", "y um"] + regions, rows))
    print("\nTracks: " + ", ".join(f"{r} {widths[r][0]:.0f} at {100 * widths[r][1]:.0f}%" for r in regions))

    rows = []
    y = center(plan.rows[0])
    for region in ("leg channel", "bank 6", "bank 7"):
        tracks, limit = widths[region]
        load = sum(w for r, y0, y1, w, _ in vertical if r == region and y0 < y < y1)
        rows.append([region, f"{tracks:.0f}", f"{100 * limit:.0f}%", check(region, load, tracks, limit)])
    print("\nVertical wires in the south leg\n")
    print(table(["Region", "Tracks", "Limit", "Wires"], rows))

    # named routes against the port budgets the partition's SDC leaves
    rows = []
    lengths = plan.longest_paths()
    for ports, budget, route, top_logic in BUDGETS:
        length = lengths[route]
        top = top_logic + WIRE_PS_PER_UM * length + CLOCK_OCV
        rows.append([ports, route, f"{length:.0f}", f"{top:.0f}", budget, f"{budget - top:+.0f}"])
        if top > budget:
            over.append(f"budget of {ports}")
    print("\nLongest routes against the partition's port budgets (ps)\n")
    print(table(["Ports", "Longest route", "um", "Top path", "Budget", "Margin"], rows))

    print("\nSites\n")
    print(table(["Bank", "x um", "y um", "Orientation", "Pins face"],
                [[f"u_bank{b}", f"{x:.3f}", f"{y:.3f}", o, f] for b, (x, y, o, f) in sorted(plan.sites().items())]))
    print("\nBands: " + ", ".join(f"{n} {h - l:.2f} um" for n, (l, h) in zip(names, plan.bands))
          + f"; walker strip {plan.walker_strip:.3f}, column channel {plan.column_channel:.3f}, "
          f"notch strip {plan.notch_strip:.3f}, leg channel {plan.leg_channel:.3f} um")
    if over:
        print("\nOver the limits: " + "; ".join(over))
        if args.check:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
# Raw tracks per micrometre from the ASAP7 pitches, and the share of them that
# the plan counts on for signals.
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
YIELD = 0.55
HORIZONTAL_RAW = sum(1.0 / PITCH[layer] for layer in ("M2", "M4", "M6"))
VERTICAL_RAW = sum(1.0 / PITCH[layer] for layer in ("M3", "M5", "M7"))
M7_RAW = 1.0 / PITCH["M7"]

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

# Port groups: longest route, the top's logic on it (clock to output, gates,
# setup) and the partition's own path behind the pin (ps).
BUDGETS = [
    ("req_*, own_grant",             "port 3 to bank 7",    290, 150),
    ("fill_* inputs",                "corner to bank 4",    120, 250),
    ("cfg_*",                        "hub to bank 7",        90, 150),
    ("miss_ready",                   "arbiter to bank 4",   150, 250),
    ("core_rst_n",                   "beside the bank",      90, 300),
    ("rsp_*",                        "bank 7 to port 3",    140, 200),
    ("miss_* outputs",               "bank 4 to corner",    150, 200),
    ("fill_ready",                   "bank 4 to assembler", 150, 200),
    ("own_req_*, status_*",          "bank 7 to hub",        90, 200),
]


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


ROW = 0.270
COLUMN_GRID = 0.432                      # common to the sites and the M5 tracks


def down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def nearest(value, grid):
    return round(value / grid) * grid


class Plan:
    """Outline, regions and bus routes of the top, snapped as geometry.tcl does."""

    def __init__(self, settings, bank_width, bank_height):
        s = settings
        self.bank_w = bank_width
        self.bank_h = bank_height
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

        # rows and corridors (bottom y, top y)
        y = self.south
        self.rows = []
        self.corridors = [(0.0, self.south)]
        for index in range(3):
            self.rows.append((y, y + bank_height))
            y += bank_height
            if index < 2:
                self.corridors.append((y, y + self.row_channels[index]))
                y += self.row_channels[index]
        self.corridors.append((y, self.height))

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

    def center(self, span):
        return (span[0] + span[1]) / 2

    def sites(self):
        """Lower-left corner, orientation and pin edge of every bank."""
        sites = {}
        for row in range(3):
            for column in range(2):
                bank = 2 * row + column
                orient, facing = ("R0", "north") if row == 2 else ("MX", "south")
                sites[bank] = (self.columns[column][0], self.rows[row][0], orient, facing)
        for index, span in enumerate(self.south_banks):
            sites[6 + index] = (span[0], self.rows[0][0], "R0", "north")
        return sites

    def routes(self):
        """Horizontal runs (corridor, x from, x to, wires) and vertical runs
        (region, y from, y to, wires)."""
        horizontal = []
        vertical = []
        corridor_y = [self.center(c) for c in self.corridors]
        link_y = self.center(self.link_hub)
        hub_x = self.walker_strip / 2
        column_x = [self.center(c) for c in self.columns]
        leg_x = self.columns[1][1] + self.leg_channel / 2
        notch_x = self.notch_x - self.notch_strip / 2
        south_x = [self.center(s) for s in self.south_banks]
        source_x = (leg_x + self.width) / 2
        columns = ("column A", "column B")

        def run(corridor, x0, x1, wires, label):
            horizontal.append((corridor, min(x0, x1), max(x0, x1), wires, label))

        def rise(region, y0, y1, wires, label):
            vertical.append((region, min(y0, y1), max(y0, y1), wires, label))

        # Lanes. The south row's pins face the south strip, the middle row's
        # channel 1 and the north row's the north strip. Each bank's response
        # rises over its column; lane taps of the banks below and above a
        # row merge before they cross it.
        for lane in range(4):
            end = south_x[1] if lane < 2 else notch_x
            run(lane, hub_x, end, LANE, f"lane {lane}")
        for column in columns:
            rise(column, corridor_y[0], corridor_y[1], RESPONSE, "south-row response")
            rise(column, corridor_y[1], corridor_y[0], LANE, "lane 0 taps of the rows above")
            rise(column, corridor_y[1], corridor_y[2], 2 * LANE, "lane 2 and 3 taps")
            rise(column, corridor_y[2], corridor_y[3], LANE, "lane 3 taps")
            rise(column, corridor_y[3], corridor_y[1], RESPONSE, "north-row response")
        for bank in ("bank 6", "bank 7"):
            rise(bank, link_y, corridor_y[0], RESPONSE, "lane 0 riser")
        run("link", south_x[1], notch_x, 2 * LANE, "lanes 2 and 3 of banks 6, 7")
        rise("notch strip", link_y, corridor_y[2], 2 * LANE, "lanes 2 and 3 of banks 6, 7")
        rise("notch strip", corridor_y[2], corridor_y[3], LANE, "lane 3 of banks 6, 7")

        # Fills from the link hub: down the leg channel and west in the south
        # strip to the south row, over it to the middle row, and up the column
        # channel to the north strip for the north row.
        run("link", source_x, leg_x, FILL + 8 * FILL_CONTROL, "fill")
        rise("leg channel", link_y, corridor_y[0], FILL + 6 * FILL_CONTROL, "fill")
        run(0, leg_x, column_x[0], FILL + 6 * FILL_CONTROL, "fill")
        for column in columns:
            rise(column, corridor_y[0], corridor_y[1], FILL + FILL_CONTROL, "fill of the middle row")
        rise("column channel", corridor_y[0], corridor_y[3], FILL + 2 * FILL_CONTROL, "fill of the north row")
        run(3, column_x[0], column_x[1], FILL + 2 * FILL_CONTROL, "fill of the north row")

        # Walker slots from the hub, one bus to each bank along the corridor
        # that its pins face. Those of banks 6 and 7 run along channel 2 and
        # down the notch strip to the link hub, held there by buffers.
        for corridor, first in ((0, 0), (1, 2), (3, 4)):
            for column in range(2):
                run(corridor, hub_x, column_x[column], SLOT + SLOT_CONTROL, f"slot of bank {first + column}")
        run(2, hub_x, notch_x, 2 * (SLOT + SLOT_CONTROL), "slots of banks 6, 7")
        rise("notch strip", corridor_y[2], link_y, 2 * (SLOT + SLOT_CONTROL), "slots of banks 6, 7")

        # Misses to the link hub: the south and middle rows along the south
        # strip and up over bank 6; the north row east along the north strip
        # and down the notch strip.
        for column in columns:
            rise(column, corridor_y[1], corridor_y[0], MISS, "miss of the middle row")
        run(0, column_x[0], south_x[0], 2 * MISS, "misses of banks 0, 2")
        run(0, column_x[1], south_x[0], 2 * MISS, "misses of banks 1, 3")
        rise("bank 6", corridor_y[0], link_y, 4 * MISS, "misses of banks 0 to 3")
        run(3, column_x[0], notch_x, MISS, "miss of bank 4")
        run(3, column_x[1], notch_x, MISS, "miss of bank 5")
        rise("notch strip", corridor_y[3], link_y, 2 * MISS, "misses of banks 4, 5")

        # Own-slot pushes and bank control to the hub, each along the
        # corridor that its pins face
        run(0, hub_x, column_x[0], OWN + CONTROL + SHARED_CONTROL, "own slots, control of bank 0")
        run(0, hub_x, column_x[1], OWN + CONTROL, "own slots, control of bank 1")
        run(1, hub_x, column_x[0], OWN + CONTROL + SHARED_CONTROL, "own slots, control of bank 2")
        run(1, hub_x, column_x[1], OWN + CONTROL, "own slots, control of bank 3")
        run(1, hub_x, south_x[1], 2 * (OWN + CONTROL), "own slots, control of banks 6, 7")
        run(3, hub_x, column_x[1], 2 * (OWN + CONTROL) + SHARED_CONTROL, "own slots, control of banks 4, 5")

        # walker hub: port candidates to the slot buses of both strips
        rise("walker hub", 0.0, self.height, CROSSBAR, "crossbar")
        return horizontal, vertical

    def longest_paths(self):
        """Longest top-side route of each partition port group, in um."""
        corridor_y = [self.center(c) for c in self.corridors]
        hub_x = self.walker_strip / 2
        hub_middle = (corridor_y[1] + corridor_y[2]) / 2
        column_x = [self.center(c) for c in self.columns]
        channel_x = self.columns[0][1] + self.column_channel / 2
        leg_x = self.columns[1][1] + self.leg_channel / 2
        notch_x = self.notch_x - self.notch_strip / 2
        link_y = self.center(self.link_hub)
        south_top = self.rows[0][1]
        north_top = self.rows[2][1]
        bank_7 = self.center(self.south_banks[1])
        slots = ((corridor_y[3] - corridor_y[2]) + (notch_x - hub_x) + (corridor_y[2] - south_top)
                 + (bank_7 - notch_x))
        responses = (bank_7 - notch_x) + (corridor_y[3] - south_top) + (notch_x - hub_x)
        fills = ((self.notch_x - leg_x) + (link_y - corridor_y[0]) + (leg_x - channel_x)
                 + (corridor_y[3] - corridor_y[0]) + (channel_x - column_x[0]))
        misses = (corridor_y[3] - north_top) + (notch_x - column_x[0]) + (corridor_y[3] - link_y)
        hub = (bank_7 - hub_x) + (hub_middle - corridor_y[1])
        return {
            # port 3 registers down the hub, east in channel 2, down the notch
            # strip and east to bank 7
            "port 3 to bank 7": slots,
            # bank 7 west to the notch strip, up to the north strip, west to port 3
            "bank 7 to port 3": responses,
            # from the inner corner down the leg channel, west, up the column channel, west to bank 4
            "corner to bank 4": fills,
            # bank 4 east in the north strip, down the notch strip to the inner corner
            "bank 4 to corner": misses,
            "arbiter to bank 4": misses,
            # back along the fill bus
            "bank 4 to assembler": fills,
            # bank 7 west in channel 1, up the hub to its middle
            "hub to bank 7": hub,
            "bank 7 to hub": hub,
            # the partition's reset register stands beside it
            "beside the bank": 50.0,
        }

    def capacity(self, region):
        if isinstance(region, int):
            low, high = self.corridors[region]
            return (high - low) * HORIZONTAL_RAW * YIELD
        widths = {
            "column A": self.bank_w * M7_RAW * YIELD,
            "column B": self.bank_w * M7_RAW * YIELD,
            "bank 6": self.bank_w * M7_RAW * YIELD,
            "bank 7": self.bank_w * M7_RAW * YIELD,
            "column channel": self.column_channel * VERTICAL_RAW * YIELD,
            "leg channel": self.leg_channel * VERTICAL_RAW * YIELD,
            "notch strip": self.notch_strip * VERTICAL_RAW * YIELD,
            "walker hub": self.walker_strip * VERTICAL_RAW * YIELD,
        }
        return widths[region]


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
    parser.add_argument("--check", action="store_true", help="exit 1 if a region is over its tracks")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one floorplan setting")
    args = parser.parse_args()

    settings = read_settings(args.config)
    for item in args.set:
        name, value = item.split("=")
        settings[name] = float(value)
    if args.lef:
        bank_w, bank_h = read_lef_size(args.lef, "rnc_bank")
    else:
        bank_w, bank_h = settings["RNC_BANK_WIDTH"], settings["RNC_BANK_HEIGHT"]
    plan = Plan(settings, bank_w, bank_h)
    horizontal, vertical = plan.routes()
    over = []

    print(f"Outline {plan.width:.2f} x {plan.height:.2f} um, notch from ({plan.notch_x:.2f}, {plan.notch_y:.2f}), "
          f"partition {bank_w:.3f} x {bank_h:.3f} um, walker strip {plan.walker_strip:.2f} um\n")

    # horizontal wires across vertical cuts
    cuts = [("column A", plan.center(plan.columns[0])),
            ("column channel", plan.columns[0][1] + plan.column_channel / 2),
            ("column B", plan.center(plan.columns[1]))]
    rows = []
    for index, (low, high) in enumerate(plan.corridors):
        name = ["south strip", "channel 1", "channel 2", "north strip"][index]
        row = [name, f"{high - low:.1f}", f"{plan.capacity(index):.0f}"]
        for _, x in cuts:
            load = sum(w for c, x0, x1, w, _ in horizontal if c == index and x0 < x < x1)
            share = load / plan.capacity(index)
            row.append(f"{load} ({100 * share:.0f}%)")
            if share > 1.0:
                over.append(f"corridor {name} at x = {x:.1f}")
        rows.append(row)
    print("Horizontal wires across cuts through the west leg\n")
    print(table(["Corridor", "Height um", "Tracks"] + [f"At {name}" for name, _ in cuts], rows))

    # vertical wires across horizontal cuts
    regions = ["walker hub", "column A", "column channel", "column B", "notch strip"]
    rows = []
    for row_index, (low, high) in enumerate(plan.rows):
        y = (low + high) / 2
        row = [f"row {row_index}"]
        for region in regions:
            if region == "notch strip" and y < plan.notch_y:
                row.append("none")
                continue
            load = sum(w for r, y0, y1, w, _ in vertical if r == region and y0 < y < y1)
            share = load / plan.capacity(region)
            row.append(f"{load} ({100 * share:.0f}%)")
            if share > 1.0:
                over.append(f"{region} at row {row_index}")
        rows.append(row)
    print("\nVertical wires across the rows of the west leg\n")
    print(table(["Cut"] + regions, rows))
    print("\nTracks: " + ", ".join(f"{r} {plan.capacity(r):.0f}" for r in regions))

    rows = []
    for region in ("leg channel", "bank 6", "bank 7"):
        y = plan.center(plan.rows[0])
        load = sum(w for r, y0, y1, w, _ in vertical if r == region and y0 < y < y1)
        share = load / plan.capacity(region)
        rows.append([region, f"{plan.capacity(region):.0f}", f"{load} ({100 * share:.0f}%)"])
        if share > 1.0:
            over.append(f"{region}")
    print("\nVertical wires in the south leg\n")
    print(table(["Region", "Tracks", "Wires"], rows))

    # partition port budgets: each lies midway between the top's path and
    # the period less the partition's own path
    rows = []
    lengths = plan.longest_paths()
    for ports, route, top_logic, partition in BUDGETS:
        length = lengths[route]
        top = top_logic + WIRE_PS_PER_UM * length
        latest = PERIOD - SETUP_UNCERTAINTY - partition
        budget = 10 * round((top + latest) / 20)
        rows.append([ports, route, f"{length:.0f}", f"{top:.0f}", partition, budget])
        if top > latest:
            over.append(f"budget of {ports}")
    print("\nPartition port budgets (ps)\n")
    print(table(["Ports", "Longest route", "um", "Top path", "Partition path", "Budget"], rows))

    print("\nSites\n")
    print(table(["Bank", "x um", "y um", "Orientation", "Pin edge"],
                [[f"u_bank{b}", f"{x:.3f}", f"{y:.3f}", o, f] for b, (x, y, o, f) in sorted(plan.sites().items())]))
    if over:
        print("\nOver the tracks: " + "; ".join(over))
        if args.check:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : partition port budgets from the routed top
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

from flat_summary import number, read_summary

# The worst path's own figure comes from a report with four significant
# digits, so it may lie up to about a picosecond off the pin's.
WORST_PATH_TOLERANCE_PS = 1.5


def read_sdc(path):
    text = Path(path).read_text()
    ports = dict(re.findall(r"set (\w+) +\[get_ports +\{?([^\]\}]*)\}?\]", text))
    groups = {}
    for direction, bound, value, name in re.findall(
            r"set_(input|output)_delay +\{\*\}\$outside +-(max|min) +([0-9.]+) +\$(\w+)", text):
        if name not in ports:
            raise ValueError(f"{path}: budget group {name} has no port list")
        group = groups.setdefault(name, {"side": direction})
        if group["side"] != direction:
            raise ValueError(f"{path}: {name} has both input and output delays")
        group[bound] = float(value)
    for name, group in groups.items():
        if "max" not in group or "min" not in group:
            raise ValueError(f"{path}: {name} lacks its -max or -min delay")
    if not groups:
        raise ValueError(f"{path}: no port budget found")
    return groups


def read_sides(path):
    pins = {}
    groups = {}
    complete = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words == ["complete"]:
            complete = True
        elif len(words) == 6 and words[0] == "pin":
            _, group, copy, port, side, first = words
            pins.setdefault(group, []).append((copy, port, number(side), first))
        elif len(words) == 8 and words[0] == "group":
            _, group, direction, count, longest, copy, port, outside = words
            groups[group] = {"side": direction, "count": int(count), "longest": number(longest),
                             "at": f"{copy}/{port}", "outside": number(outside)}
        else:
            raise ValueError(f"{path}: cannot read the line '{line}'")
    if not complete:
        raise ValueError(f"{path} is incomplete: its session did not finish")
    return pins, groups


def nearest(value, step):
    return math.floor(value / step + 0.5) * step


def side_faults(name, sides, pins):
    faults = []
    row = sides.get(name)
    if row is None:
        return [f"{name}: no top side in the table"]
    pins = pins.get(name, [])
    for copy, port, side, _ in pins:
        if side is None:
            faults.append(f"{name}: {copy}/{port} has no timed path")
    copies = {}
    for copy, *_ in pins:
        copies[copy] = copies.get(copy, 0) + 1
    if len(pins) != row["count"] or len(set(copies.values())) > 1:
        faults.append(f"{name}: {len(pins)} pins in the table, {row['count']} in the group, "
                      f"by copy {dict(sorted(copies.items()))}")
    timed = [side for _, _, side, _ in pins if side is not None]
    if row["longest"] is None or not timed or abs(max(timed) - row["longest"]) > 0.05:
        faults.append(f"{name}: longest top side {row['longest']} is not the longest of its pins")
    elif row["outside"] is not None and row["longest"] < row["outside"] - WORST_PATH_TOLERANCE_PS:
        faults.append(f"{name}: longest top side {row['longest']} ps is shorter than its worst path's "
                      f"{row['outside']} ps")
    return faults


# The first entry whose name matches a port binds it, as in sign-off.
def config_faults(path, groups, pins, mode):
    faults = []
    entries = [entry for entry in tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])
               if mode in entry.get("modes", [mode])]
    seen = set()
    for name, group in groups.items():
        key = f"{group['side']}_ns"
        copy = min((copy for copy, *_ in pins.get(name, [])), default=None)
        for port in sorted({port for pin_copy, port, *_ in pins.get(name, []) if pin_copy == copy}):
            entry = next((entry for entry in entries if fnmatch.fnmatchcase(port, entry["name"])), None)
            if entry is None:
                faults.append(f"{path}: no port entry matches {port} of {name}")
                continue
            if (entry["name"], name) in seen:
                continue
            seen.add((entry["name"], name))
            low, high = entry[key]
            if abs(low * 1000 - group["min"]) > 0.01 or abs(high * 1000 - group["max"]) > 0.01:
                faults.append(f"{path}: entry '{entry['name']}' gives {port} of {name} {key} = [{low}, {high}], "
                              f"the constraints [{group['min'] / 1000}, {group['max'] / 1000}]")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sides", required=True, help="top side of every port pin, slow corner")
    parser.add_argument("--summary", required=True, help="summary of the same session")
    parser.add_argument("--sdc", required=True, help="the partition's constraints with the budgets")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--share", type=float, default=0.5, help="share of the flat slack given to the top")
    parser.add_argument("--step", type=float, default=5.0, help="rounding of the budgets, ps")
    parser.add_argument("--fast-sides", help="top side of every port pin, fast corner")
    parser.add_argument("--fast-summary", help="summary of the fast session")
    args = parser.parse_args()

    failures = []
    try:
        groups = read_sdc(args.sdc)
        pins, sides = read_sides(args.sides)
        figures, rows = read_summary(args.summary)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("PORT BUDGETS FAIL")
        return 1
    if figures.get("corner") != "slow":
        failures.append(f"{args.summary}: corner {figures.get('corner')}, not slow")
    slacks = {row[0]: number(row[4]) for row in rows}
    for name in sorted(set(sides) - set(groups)):
        failures.append(f"{name}: in the table, but not a budget group of {args.sdc}")

    session = Path(args.summary).name.split(".")[0]
    print(f"port budgets from {session}: the longest top side on any pin of any copy, "
          f"plus {args.share:g} of the group's flat slack, to the nearest {args.step:g} ps")
    print(f"{'group':<19} {'side':<6} {'budget ps':>9} {'top side ps':>11}  {'on pin':<22} "
          f"{'flat slack ps':>13} {'new ps':>7} {'change':>7}")
    budgets = {}
    for name, group in groups.items():
        faults = side_faults(name, sides, pins)
        if name in sides and sides[name]["side"] != group["side"]:
            faults.append(f"{name}: {sides[name]['side']} in the table, {group['side']} in the constraints")
        slack = slacks.get(name)
        if slack is None:
            faults.append(f"{name}: no flat slack in {args.summary}")
        failures += faults
        if faults:
            print(f"{name:<19} {group['side']:<6} {group['max']:>9.0f} {'fault':>11}")
            continue
        side = sides[name]
        budgets[name] = nearest(side["longest"] + args.share * slack, args.step)
        note = "  top side over budget" if side["longest"] > group["max"] else ""
        print(f"{name:<19} {group['side']:<6} {group['max']:>9.0f} {side['longest']:>11.1f}  {side['at']:<22} "
              f"{slack:>13.1f} {budgets[name]:>7.0f} {budgets[name] - group['max']:>+7.0f}{note}")

    if bool(args.fast_sides) != bool(args.fast_summary):
        failures.append("the fast corner needs both its table and its summary")
    elif args.fast_sides:
        try:
            fast_pins, fast_sides = read_sides(args.fast_sides)
            fast_figures, fast_rows = read_summary(args.fast_summary)
        except (OSError, ValueError) as error:
            failures.append(str(error))
        else:
            if fast_figures.get("corner") != "fast":
                failures.append(f"{args.fast_summary}: corner {fast_figures.get('corner')}, not fast")
            fast_slacks = {row[0]: number(row[4]) for row in fast_rows}
            print()
            print("fast corner, for comparison: the same rule, and the new budget's margin over the top side")
            print(f"{'group':<19} {'top side ps':>11}  {'on pin':<22} {'flat slack ps':>13} {'rule ps':>7} "
                  f"{'margin ps':>9}")
            for name in groups:
                faults = side_faults(name, fast_sides, fast_pins)
                if fast_slacks.get(name) is None:
                    faults.append(f"{name}: no flat slack in {args.fast_summary}")
                failures += [f"fast: {fault}" for fault in faults]
                if faults or name not in budgets:
                    continue
                side, slack = fast_sides[name], fast_slacks[name]
                rule = nearest(side["longest"] + args.share * slack, args.step)
                print(f"{name:<19} {side['longest']:>11.1f}  {side['at']:<22} {slack:>13.1f} {rule:>7.0f} "
                      f"{budgets[name] - side['longest']:>9.1f}")

    try:
        failures += config_faults(args.config, groups, pins, figures.get("mode"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"{args.config}: {error!r}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("PORT BUDGETS FAIL" if failures else "PORT BUDGETS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# drop_share.py : static drop of each level and of both together
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def level_drop(report_path, limits_path):
    limit = tomllib.loads(Path(limits_path).read_text())["limits"]["ir_drop_pct"]
    report = json.loads(Path(report_path).read_text())
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{report_path} has no ir_drop_pct: its sign-off run did not analyse the drop")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    if not rails:
        raise ValueError(f"{report_path} gives no drop for any rail")
    return float(figure), rails, float(limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "LIMITS"),
                        help="a level, its sign-off report.json and its limits file")
    parser.add_argument("--total-pct", type=float, required=True, help="drop allowed for the levels together, per rail")
    args = parser.parse_args()

    failures = []
    totals = {}
    print(f"{'level':<10} {'rail':<6} {'drop %':>8} {'limit %':>8}")
    for name, report_path, limits_path in args.level:
        try:
            figure, rails, limit = level_drop(report_path, limits_path)
        except (OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{name}: {error}")
            continue
        for rail, drop in sorted(rails.items()):
            print(f"{name:<10} {rail:<6} {drop:>8.3f} {limit:>8.3f}")
            totals.setdefault(rail, []).append(drop)
        if figure > limit:
            failures.append(f"{name}: drop {figure:.3f}% is over its {limit:g}%")
    for rail, drops in sorted(totals.items()):
        total = sum(drops)
        print(f"{'together':<10} {rail:<6} {total:>8.3f} {args.total_pct:>8.3f}")
        if total > args.total_pct:
            failures.append(f"{rail}: the levels drop {total:.3f}% together, over {args.total_pct:g}%")
        if len(drops) != len(args.level):
            failures.append(f"{rail}: drop given by {len(drops)} of {len(args.level)} levels")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("DROP FAIL" if failures else "DROP PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

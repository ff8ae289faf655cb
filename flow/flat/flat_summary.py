#!/usr/bin/env python3
# ============================================================================
# flat_summary.py : flat timing of every mode and corner against zero
# ============================================================================

import argparse
import sys
from pathlib import Path

KINDS = ("top", "partition", "crossing")


def read_summary(path):
    figures = {}
    budgets = []
    complete = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words == ["complete"]:
            complete = True
        elif words[0] == "budget" and len(words) == 7:
            budgets.append(words[1:])
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise ValueError(f"{path}: cannot read the line '{line}'")
    if not complete:
        raise ValueError(f"{path} is incomplete: its session did not finish")
    return figures, budgets


def number(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the sessions' summaries")
    parser.add_argument("--session", action="append", required=True, metavar="MODE_CORNER")
    args = parser.parse_args()

    failures = []
    sessions = {}
    for name in args.session:
        path = Path(args.dir) / f"{name}.summary.txt"
        try:
            sessions[name] = read_summary(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))

    header = f"{'session':<12} {'stage':<7} {'setup ps':>9} {'hold ps':>9} {'setup TNS ns':>13} {'endpoints':>10}  " + \
        "  ".join(f"{kind + ' s/h':>17}" for kind in KINDS)
    print(header)
    for name, (figures, _) in sessions.items():
        try:
            setup, hold = float(figures["setup_ps"]), float(figures["hold_ps"])
            kinds = "  ".join(f"{figures['setup_' + kind + '_ps'] + ' / ' + figures['hold_' + kind + '_ps']:>17}"
                              for kind in KINDS)
            print(f"{name:<12} {figures['stage']:<7} {setup:>9.1f} {hold:>9.1f} "
                  f"{float(figures['setup_tns_ps']) / 1000:>13.1f} "
                  f"{figures['setup_violations'] + '/' + figures['hold_violations']:>10}  {kinds}")
        except KeyError as error:
            failures.append(f"{name}: no figure {error}")
            continue
        if setup < 0:
            failures.append(f"{name}: setup slack {setup:.1f} ps")
        if hold < 0:
            failures.append(f"{name}: hold slack {hold:.1f} ps")
        if figures.get("untimed_registers") != "0":
            failures.append(f"{name}: {figures.get('untimed_registers', 'an unknown number of')} registers without a clock")
        if figures.get("held_test_enables", "0") != "0":
            print(f"{'':<12} {figures['held_test_enables']} clock gates timed with their test enable at 0")
        if "standin_latency_ps" in figures:
            print(f"{'':<12} stand-in clock tree {figures['standin_latency_ps']} ps, "
                  f"slew {figures['standin_slew_ps']} ps; partitions' mean insertion {figures['partition_latency_ps']} ps")

    # Budgets are set for the main mode, the first one named.
    main_mode = sessions[args.session[0]][0].get("mode") if args.session[0] in sessions else None
    for name, (figures, budgets) in sessions.items():
        if not budgets or figures.get("mode") != main_mode:
            continue
        print()
        print(f"partition port groups, {name}: the worst path of each, and the time it leaves outside the partition")
        print(f"{'group':<14} {'side':<7} {'budget ps':>10} {'outside ps':>11} {'setup ps':>9} {'hold ps':>9}")
        for group, side, budget, outside, setup, hold in budgets:
            over = number(outside) is not None and number(outside) > float(budget)
            print(f"{group:<14} {side:<7} {budget:>10} {outside:>11} {setup:>9} {hold:>9}"
                  f"{'  outside over budget' if over else ''}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

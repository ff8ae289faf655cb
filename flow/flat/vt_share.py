#!/usr/bin/env python3
# ============================================================================
# vt_share.py : SLVT share of each level and of the whole design
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from cell_counts import INSTANCE, KEYWORDS, VT, VT_NAMES, classify  # noqa: E402

UNCOUNTED = ("macro", "physical", "block")


def count(netlist):
    text = Path(netlist).read_text()
    defined = set(re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text))
    if not defined:
        raise ValueError(f"no module in {netlist}")
    cells = 0
    vts = Counter()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS or master in defined or classify(master) in UNCOUNTED:
            continue
        cells += 1
        found = VT.search(master)
        vts[VT_NAMES[found.group(1)] if found else "other"] += 1
    if not cells:
        raise ValueError(f"no standard cell in {netlist}")
    return cells, vts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "COPIES"),
                        help="a level, its netlist and how many times it is placed")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share of cells, as a fraction")
    args = parser.parse_args()

    failures = []
    rows = []
    total_cells = 0
    total_vts = Counter()
    for name, netlist, copies in args.level:
        copies = int(copies)
        if not Path(netlist).is_file():
            failures.append(f"{name}: netlist {netlist} is missing")
            continue
        try:
            cells, vts = count(netlist)
        except ValueError as error:
            failures.append(f"{name}: {error}")
            continue
        if vts["other"]:
            failures.append(f"{name}: {vts['other']} cells of no known threshold voltage")
        rows.append((f"{name} x{copies}", cells, vts))
        total_cells += copies * cells
        for vt, number in vts.items():
            total_vts[vt] += copies * number
    if rows:
        rows.append(("whole design", total_cells, total_vts))

    print(f"{'level':<16} {'cells':>9} {'LVT':>9} {'SLVT':>9} {'RVT':>7} {'SLVT share':>11}")
    for label, cells, vts in rows:
        share = vts["SLVT"] / cells
        print(f"{label:<16} {cells:>9} {vts['LVT']:>9} {vts['SLVT']:>9} {vts['RVT']:>7} {100 * share:>10.1f}%")
        if share > args.max_slvt:
            failures.append(f"{label}: SLVT share {100 * share:.1f}% is over {100 * args.max_slvt:.0f}%")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("VT SHARE FAIL" if failures else "VT SHARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

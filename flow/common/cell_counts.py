#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : cell classes and Vt shares of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic", "supply0", "supply1"}

CLASSES = [
    ("macro", re.compile(r"^fake")),
    ("clock_gate", re.compile(r"^ICG")),
    ("flop", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latch", re.compile(r"^(DHL|DLL)")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def classify(master):
    if not VT.search(master) and not master.startswith("fake"):
        return "block"
    for name, pattern in CLASSES:
        if pattern.search(master):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--max-slvt", type=float, help="fail above this share of cells in SLVT")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if not modules:
        print(f"cell_counts.py: no module in {args.netlist}", file=sys.stderr)
        return 1
    defined = set(modules)
    masters = Counter()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS or master in defined:
            continue
        masters[master] += 1
    if not masters:
        print(f"cell_counts.py: no cell in {args.netlist}", file=sys.stderr)
        return 1

    classes = Counter()
    vts = Counter()
    inverters = 0
    for master, count in masters.items():
        kind = classify(master)
        classes[kind] += count
        if kind == "logic" and master.startswith("INV"):
            inverters += count
        if kind not in ("macro", "physical", "block"):
            match = VT.search(master)
            vts[VT_NAMES[match.group(1)] if match else "other"] += count

    cells = sum(count for kind, count in classes.items() if kind not in ("macro", "physical", "block"))
    rows = [
        ("synth_cells", cells),
        ("logic_cells", classes["logic"]),
        ("inverters", inverters),
        ("buffers", classes["buffer"]),
        ("ties", classes["tie"]),
        ("flops", classes["flop"]),
        ("latches", classes["latch"]),
        ("clock_gates", classes["clock_gate"]),
        ("macros", classes["macro"]),
        ("blocks", classes["block"]),
        ("physical_cells", classes["physical"]),
    ]
    print(f"netlist {args.netlist}")
    for name, value in rows:
        print(f"{name:<16} {value:>8}")
    for vt in ("LVT", "SLVT", "RVT", "SRAM", "other"):
        if vts[vt]:
            print(f"{vt.lower() + '_share':<16} {100.0 * vts[vt] / cells:>7.1f}%  ({vts[vt]} cells)")
    print("flop_masters     " + " ".join(f"{m}:{c}" for m, c in sorted(masters.items()) if classify(m) == "flop"))

    if args.max_slvt is not None and vts["SLVT"] > args.max_slvt * cells:
        print(f"FAIL  SLVT share {100.0 * vts['SLVT'] / cells:.1f}% is over {100.0 * args.max_slvt:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# make_bad.py : inputs that each own check must fail on
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def vt(netlist, out):
    # Every LVT logic cell of the partition becomes SLVT.
    text = Path(netlist).read_text()
    changed = re.sub(r"^(\s*(?:A|O|N|X|INV)\w*x\w*_ASAP7_75t_)L(\s)", r"\1SL\2", text, flags=re.M)
    if changed == text:
        raise ValueError(f"no LVT logic cell in {netlist}")
    out.write_text(changed)


def channel(def_file, out, instance, shift_um):
    # One partition moves east, so the channel on its west widens.
    text = Path(def_file).read_text()
    scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    pattern = re.compile(rf"(-\s+{re.escape(instance)}\s+\S+\s+\+\s*(?:FIXED|PLACED)\s*\(\s*)(-?\d+)")
    changed, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + round(shift_um * scale)),
                                  text, count=1)
    if not count:
        raise ValueError(f"{instance} is not placed in {def_file}")
    out.write_text(changed)


def layer(def_file, out, layer_name):
    # The first routed signal net is moved onto a layer above the limit.
    text = Path(def_file).read_text()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
    match = re.compile(r"\+\s*ROUTED\s+(M\d)\b").search(text, start)
    if not match:
        raise ValueError(f"no routed signal net in {def_file}")
    out.write_text(text[:match.start(1)] + layer_name + text[match.end(1):])


def spef(spef_file, out, net):
    # The partition's SPEF loses the wires of one net with loads.
    text = Path(spef_file).read_text()
    mapped = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
    name = f"*{mapped.group(1)}" if mapped else net
    block = re.search(rf"^\*D_NET {re.escape(name)} .*?^\*END\n", text, re.M | re.S)
    if not block:
        raise ValueError(f"no parasitics of {net} in {spef_file}")
    out.write_text(text[:block.start()] + text[block.end():])


def drop(report, out, pct):
    # The drop of every rail of a copy of the report is raised to pct.
    data = json.loads(Path(report).read_text())
    data["figures"]["ir_drop_pct"] = pct
    for item in data["checks"]["ir"]["items"]:
        item["text"] = re.sub(r"^\s*[\d.]+\s*%", f"{pct} %", item["text"])
    out.write_text(json.dumps(data, indent=1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--partition-spef", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    made = [
        (vt, args.partition_netlist, "slvt_partition.v", ()),
        # The easternmost partition moves 12 um east, so that the channel to
        # its west passes the 12 um limit whatever its planned width.
        (channel, args.top_def, "wide_channel.def", ("u_bank7", 12.0)),
        (layer, args.partition_def, "signal_on_m7.def", ("M7",)),
        (drop, args.partition_report, "partition_drop.json", (0.62,)),
        (drop, args.partition_report, "top_drop.json", (1.95,)),
        (spef, args.partition_spef, "partition_slow.spef", ("clknet_0_core_clk",)),
    ]
    for make, source, name, extra in made:
        try:
            make(source, out / name, *extra)
        except (OSError, ValueError, KeyError, AttributeError) as error:
            print(f"make_bad.py: {name}: {error}", file=sys.stderr)
            return 1
        print(f"bad input {out / name} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

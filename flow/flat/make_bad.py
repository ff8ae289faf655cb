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


def spef(spef_file, out, pattern):
    # The partition's SPEF loses the wires of one net with loads, the first
    # whose name matches pattern, since the tree's net names change with
    # each layout.
    text = Path(spef_file).read_text()
    mapped = re.search(rf"^\*(\d+) ({pattern})$", text, re.M)
    if not mapped:
        raise ValueError(f"no net named like {pattern} in {spef_file}")
    net = mapped.group(2)
    name = f"*{mapped.group(1)}"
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


def missing_group(table, out):
    # The first group of the port side table loses its row.
    lines = Path(table).read_text().splitlines(keepends=True)
    index = next((number for number, line in enumerate(lines) if line.startswith("group ")), None)
    if index is None:
        raise ValueError(f"no group row in {table}")
    out.write_text("".join(lines[:index] + lines[index + 1:]))


def untimed_pin(table, out):
    # The first pin of the table is written as one without a timed path.
    text = Path(table).read_text()
    changed, count = re.subn(r"^(pin \S+ \S+ \S+ )\S+ \S+$", r"\1none -", text, count=1, flags=re.M)
    if not count:
        raise ValueError(f"no pin row in {table}")
    out.write_text(changed)


def unparsed_line(table, out):
    # The first pin row loses its first cell.
    text = Path(table).read_text()
    changed, count = re.subn(r"^(pin \S+ \S+ \S+ \S+) \S+$", r"\1", text, count=1, flags=re.M)
    if not count:
        raise ValueError(f"no pin row in {table}")
    out.write_text(changed)


def config_budget(config, out):
    # The first port entry with an input budget gets 5 ps more than the
    # constraints.
    text = Path(config).read_text()
    pattern = re.compile(r"^(input_ns\s*=\s*\[\s*[0-9.]+\s*,\s*)([0-9.]*[1-9][0-9.]*)(\s*\])", re.M)
    changed, count = pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + 0.005:.3f}{match.group(3)}",
                                  text, count=1)
    if not count:
        raise ValueError(f"no port entry with an input budget in {config}")
    out.write_text(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-def")
    parser.add_argument("--partition-def")
    parser.add_argument("--partition-report")
    parser.add_argument("--partition-spef")
    parser.add_argument("--port-sides", help="top side of every port pin")
    parser.add_argument("--signoff-config", help="the partition's sign-off configuration")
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
        (spef, args.partition_spef, "partition_slow.spef", (r"clknet_\S+_core_clk",)),
        (missing_group, args.port_sides, "sides_missing_group.txt", ()),
        (untimed_pin, args.port_sides, "sides_untimed_pin.txt", ()),
        (unparsed_line, args.port_sides, "sides_unparsed_line.txt", ()),
        (config_budget, args.signoff_config, "config_budget.toml", ()),
    ]
    made = [item for item in made if item[1] is not None]
    if not made:
        print("make_bad.py: no source file given", file=sys.stderr)
        return 1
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

#!/usr/bin/env python3
# ============================================================================
# power_classes.py : power classes, clock power and gating of a sign-off run
# ============================================================================
"""Splits the power of a sign-off run by class, the clock power by source
and the registers by clock gate, for the partition and the top."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIMER_SCRIPT = Path(__file__).resolve().with_name("power_classes.tcl")
SIGNOFF_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TIMER_COLUMNS = ["instance", "cell", "kind", "on_clock_tree", "internal_w", "switching_w", "leakage_w",
                 "total_w", "clock_pin_w"]
PIN_COLUMNS = ["pin", "instance", "kind", "gate", "root", "density", "duty", "source"]
GATE_COLUMNS = ["gate", "root", "density", "duty", "source"]
ROOT_COLUMNS = ["root", "density", "duty", "source"]
KINDS = {"block", "memory", "register", "gate", "buffer", "inverter", "logic", "physical", "none"}
CLASSES = ["clock", "sequential", "combinational", "macro"]
TOLERANCE_MW = 1e-6


class Failure(Exception):
    pass


def read_lines(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    if not text.strip():
        raise Failure(f"{path} is empty")
    if not text.endswith("\n"):
        raise Failure(f"{path} does not end with a complete line")
    return text.splitlines()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not finite")
    return value


def read_table(path, columns, empty=False):
    lines = read_lines(path)
    if lines[0].split("\t") != columns:
        raise Failure(f"{path}:1: header is not {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{line_number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    if not rows and not empty:
        raise Failure(f"{path} has no rows")
    return rows


def close(first, second):
    return abs(first - second) <= TOLERANCE_MW + 1e-9 * abs(second)


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
def signoff_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except (ValueError, KeyError) as error:
        raise Failure(f"{path}: no figures ({error})")
    wanted = ["power_mw", "leakage_power_mw"] + [f"{name}_power_mw" for name in CLASSES]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return {key: float(figures[key]) for key in wanted}


def signoff_instances(folder):
    path = folder / "power" / "instances.tsv"
    power = {}
    for index, row in enumerate(read_table(path, SIGNOFF_COLUMNS), 2):
        where = f"{path}:{index}"
        values = [number(row[key], where) for key in SIGNOFF_COLUMNS[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            raise Failure(f"{where}: total is not the sum of internal, switching and leakage")
        if row["instance"] in power:
            raise Failure(f"{where}: instance {row['instance']} listed twice")
        power[row["instance"]] = (row["cell"], values)
    return power


def timer_inputs(folder):
    """Liberty, database, parasitics and activity of the sign-off power run,
    as its script names them."""
    path = folder / "power" / "power.tcl"
    text = "\n".join(read_lines(path))
    inputs = {}
    for key in ("libs", "odb", "spef", "annotate"):
        match = re.search(rf"^set ::so::{key} (.+)$", text, re.MULTILINE)
        if not match:
            raise Failure(f"{path}: no setting of ::so::{key}")
        inputs[key] = re.findall(r'"([^"]*)"', match.group(1))
        if not inputs[key] or not all(inputs[key]):
            raise Failure(f"{path}: ::so::{key} names no file")
    inputs["sdc"] = [str(folder / "power" / "ports.sdc")]
    for key, files in inputs.items():
        for name in files:
            if not Path(name).is_file():
                raise Failure(f"{path}: {key} file {name} is missing")
    divider = None
    with open(inputs["spef"][0]) as spef:
        for _, line in zip(range(50), spef):
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    if divider is None:
        raise Failure(f"{inputs['spef'][0]}: no *DIVIDER in its header")
    inputs["divider"] = divider
    return inputs


def macro_adders(limits_path):
    try:
        limits = tomllib.loads(Path(limits_path).read_text())
    except OSError as error:
        raise Failure(f"{limits_path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{limits_path}: {error}")
    adders = limits.get("power", {}).get("macro_mw")
    if not isinstance(adders, dict) or not adders:
        raise Failure(f"{limits_path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in adders.items()}


# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------
def run_timer(command, inputs, blocks, out):
    out.mkdir(parents=True, exist_ok=True)
    for name in ("instances.tsv", "clock_pins.tsv", "roots.tsv", "gates.tsv"):
        (out / name).unlink(missing_ok=True)
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(inputs["libs"]), POWER_ODB=inputs["odb"][0],
                       POWER_SPEF=inputs["spef"][0], POWER_SPEF_DIVIDER=inputs["divider"],
                       POWER_SDC=inputs["sdc"][0], POWER_ACTIVITY=inputs["annotate"][0],
                       POWER_BLOCKS=" ".join(blocks), POWER_OUT=str(out))
    log = out / "timer.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command) + [str(TIMER_SCRIPT)], env=environment, cwd=out,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise Failure(f"timer '{command}' cannot run: {error.strerror}")
    text = log.read_text()
    if status != 0 or "POWER CLASSES DONE" not in text or re.search(r"^(Error|\[ERROR)", text, re.MULTILINE):
        tail = "\n".join([line for line in text.splitlines() if "STA-1212" not in line][-5:])
        raise Failure(f"timer run failed (status {status}, log {log}):\n{tail}")


def timer_tables(out, signoff):
    instances = read_table(out / "instances.tsv", TIMER_COLUMNS)
    pins = read_table(out / "clock_pins.tsv", PIN_COLUMNS)
    roots = read_table(out / "roots.tsv", ROOT_COLUMNS)
    gates = read_table(out / "gates.tsv", GATE_COLUMNS, empty=True)
    names = {row["instance"] for row in instances}
    if len(names) != len(instances):
        raise Failure(f"{out / 'instances.tsv'}: an instance is listed twice")
    if names != set(signoff):
        extra = sorted(names - set(signoff))[:3]
        lost = sorted(set(signoff) - names)[:3]
        raise Failure(f"instances differ from sign-off's table: only in the timer {extra}, only in sign-off {lost}")

    worst = 0.0
    for row in instances:
        where = f"{out / 'instances.tsv'}: {row['instance']}"
        if row["kind"] not in KINDS:
            raise Failure(f"{where}: unknown kind {row['kind']}")
        cell, values = signoff[row["instance"]]
        if row["cell"] != cell:
            raise Failure(f"{where}: cell {row['cell']}, sign-off has {cell}")
        if row["kind"] == "none":
            if any(values):
                raise Failure(f"{where}: no Liberty cell, but sign-off gives it power")
            continue
        mine = [number(row[key], where) for key in TIMER_COLUMNS[4:8]]
        for first, second in zip(mine, values):
            worst = max(worst, abs(first - second))
            if abs(first - second) > 1e-12 + 1e-6 * abs(second):
                raise Failure(f"{where}: timer power {mine} differs from sign-off's {values}")
        clocked = row["kind"] in ("register", "memory")
        if clocked != (row["clock_pin_w"] != "-"):
            raise Failure(f"{where}: clock-pin power given for a {row['kind']}, or missing")
        row["clock_pin_w"] = number(row["clock_pin_w"], where) if clocked else 0.0
        row["power"] = values
    for row in pins:
        where = f"{out / 'clock_pins.tsv'}: {row['pin']}"
        if row["source"] != "user":
            raise Failure(f"{where}: activity not from the workload ({row['source']})")
        row["density"] = number(row["density"], where)
    free = {}
    for row in roots:
        where = f"{out / 'roots.tsv'}: {row['root']}"
        if row["source"] != "user":
            raise Failure(f"{where}: activity not from the workload ({row['source']})")
        free[row["root"]] = number(row["density"], where)
        if free[row["root"]] <= 0:
            raise Failure(f"{where}: the free clock does not toggle")
    rates = {}
    for row in gates:
        where = f"{out / 'gates.tsv'}: {row['gate']}"
        if row["source"] != "user":
            raise Failure(f"{where}: gated clock activity not from the workload ({row['source']})")
        if row["root"] not in free:
            raise Failure(f"{where}: root {row['root']} is not in roots.tsv")
        rates[row["gate"]] = number(row["density"], where) / free[row["root"]]
    for row in pins:
        if row["root"] not in free:
            raise Failure(f"{out / 'clock_pins.tsv'}: {row['pin']}: root {row['root']} is not in roots.tsv")
        row["rate"] = row["density"] / free[row["root"]]
    return instances, pins, rates, worst


# ----------------------------------------------------------------------------
# Level analysis
# ----------------------------------------------------------------------------
def power_class(row):
    if row["kind"] in ("memory", "block"):
        return "macro"
    if row["kind"] == "gate" or row["on_clock_tree"] == "1":
        return "clock"
    if row["kind"] == "register":
        return "sequential"
    return "combinational"


def register_group(name):
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return "(top level)"
    if re.fullmatch(r"g_\w+\[\d+\]", parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def analyse(name, figures, signoff, tables, adders, partition):
    instances, pins, gate_rate, worst = tables
    level = {"name": name, "figures": figures, "worst": worst}
    classes = defaultdict(float)
    leakage = 0.0
    split = defaultdict(float)
    counts = defaultdict(int)
    added = defaultdict(int)
    for row in instances:
        if row["kind"] == "none":
            continue
        internal, switching, leak, total = (value * 1e3 for value in row["power"])
        power_class_name = power_class(row)
        classes[power_class_name] += total
        leakage += leak
        if row["kind"] == "memory":
            split["memory_liberty"] += total
            split["memory_leakage"] += leak
            split["memory_pins"] += row["clock_pin_w"] * 1e3
            counts["memory"] += 1
            if row["cell"] not in adders:
                raise Failure(f"{name}: memory {row['instance']} ({row['cell']}) has no macro_mw in the limits")
            classes["macro"] += adders[row["cell"]]
            split["memory_adders"] += adders[row["cell"]]
            added[row["cell"]] += 1
        elif row["kind"] == "block":
            if partition is None or row["cell"] != partition["name"]:
                raise Failure(f"{name}: block {row['instance']} ({row['cell']}) is not the analysed partition")
            classes["macro"] += partition["figures"]["power_mw"]
            counts["block"] += 1
        elif row["kind"] == "register":
            split["register_pins"] += row["clock_pin_w"] * 1e3
            split["register_internal"] += internal
            counts["register"] += 1
        elif power_class_name == "clock":
            key = "gate" if row["kind"] == "gate" else "tree"
            split[key] += total
            counts[key] += 1

    # sign-off's own classes
    for power_class_name in CLASSES:
        if not close(classes[power_class_name], figures[f"{power_class_name}_power_mw"]):
            raise Failure(f"{name}: {power_class_name} class {classes[power_class_name]:.6f} mW here, "
                          f"{figures[f'{power_class_name}_power_mw']:.6f} mW in report.json")
    if not close(sum(classes.values()), figures["power_mw"]):
        raise Failure(f"{name}: classes add up to {sum(classes.values()):.6f} mW, "
                      f"report.json has {figures['power_mw']:.6f} mW")
    if not close(leakage, figures["leakage_power_mw"]):
        raise Failure(f"{name}: leakage {leakage:.6f} mW here, {figures['leakage_power_mw']:.6f} mW in report.json")
    level.update(classes=classes, leakage=leakage, split=split, counts=counts, added=dict(added))

    # registers and memories by clock gate
    groups = defaultdict(lambda: {"registers": 0, "gated": 0, "gates": set(), "rate": 0.0})
    behind = defaultdict(int)
    memories = {"count": 0, "gated": 0, "rate": 0.0}
    roots = {row["root"] for row in pins}
    for row in pins:
        if row["kind"] not in ("register", "memory"):
            continue
        rate = row["rate"]
        if row["gate"] != "-" and row["gate"] not in gate_rate:
            raise Failure(f"{name}: clock pin {row['pin']} is behind {row['gate']}, which has no gated clock")
        if row["kind"] == "memory":
            memories["count"] += 1
            memories["gated"] += row["gate"] != "-"
            memories["rate"] += rate
            continue
        group = groups[register_group(row["instance"])]
        group["registers"] += 1
        group["rate"] += rate
        if row["gate"] != "-":
            group["gated"] += 1
            group["gates"].add(row["gate"])
            behind[row["gate"]] += 1
    if sum(group["registers"] for group in groups.values()) != counts["register"]:
        raise Failure(f"{name}: clock pins of {sum(g['registers'] for g in groups.values())} registers traced, "
                      f"{counts['register']} registers in the netlist")
    if memories["count"] != counts["memory"]:
        raise Failure(f"{name}: {memories['count']} memory clock pins traced, {counts['memory']} memories")
    patterns = defaultdict(list)
    for gate, rate in gate_rate.items():
        patterns[re.sub(r"\[\d+\]", "[*]", gate)].append((rate, behind[gate]))
    level.update(groups=groups, memories=memories, patterns=patterns, roots=sorted(roots),
                 gate_count=len(gate_rate))
    return level


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(run, levels, partition, top):
    lines = [f"Power of the sign-off run in {run}/signoff (typical corner, on the workload, mW)", ""]

    lines.append("1. Power by class")
    lines.append("")
    lines.append(f"{'level':<10}{'clock':>9}{'sequential':>12}{'combinational':>15}{'macro':>10}"
                 f"{'total':>10}{'leakage':>10}")
    for level in levels:
        classes = level["classes"]
        lines.append(f"{level['name']:<10}{classes['clock']:>9.3f}{classes['sequential']:>12.3f}"
                     f"{classes['combinational']:>15.3f}{classes['macro']:>10.3f}"
                     f"{sum(classes.values()):>10.3f}{level['leakage']:>10.3f}")
    lines.append("")
    lines.append("Each class equals report.json's figure to within 1 nW. Leakage is contained in the classes.")
    split = partition["split"]
    adders = ", ".join(f"{count} x {cell}" for cell, count in sorted(partition["added"].items()))
    lines.append(f"{partition['name']} macro class: SRAM Liberty power {split['memory_liberty']:.3f} "
                 f"(leakage {split['memory_leakage']:.3f}) and the limits' macro_mw {split['memory_adders']:.3f} "
                 f"({adders}).")
    if top:
        own = sum(top["classes"][key] for key in ("clock", "sequential", "combinational"))
        blocks = top["counts"]["block"]
        each = partition["figures"]["power_mw"]
        whole = sum(top["classes"].values())
        lines.append("")
        lines.append(f"{top['name']} split as sign-off counts it:")
        lines.append("")
        lines.append(f"{'part':<34}{'mW':>10}{'share':>9}")
        lines.append(f"{f'{blocks} partitions at {each:.3f} each':<34}{top['classes']['macro']:>10.3f}"
                     f"{percent(top['classes']['macro'], whole):>8.1f}%")
        lines.append(f"{'top cells, clock':<34}{top['classes']['clock']:>10.3f}"
                     f"{percent(top['classes']['clock'], whole):>8.1f}%")
        lines.append(f"{'top cells, sequential':<34}{top['classes']['sequential']:>10.3f}"
                     f"{percent(top['classes']['sequential'], whole):>8.1f}%")
        lines.append(f"{'top cells, combinational':<34}{top['classes']['combinational']:>10.3f}"
                     f"{percent(top['classes']['combinational'], whole):>8.1f}%")
        lines.append(f"{'top cells, all':<34}{own:>10.3f}{percent(own, whole):>8.1f}%")
        lines.append(f"{'level':<34}{whole:>10.3f}{100.0:>8.1f}%")
        lines.append(f"The top's leakage ({top['leakage']:.3f}) is that of its own cells; the partitions' "
                     f"leakage is inside their run power.")

    lines.append("")
    lines.append("2. Clock power")
    lines.append("")
    lines.append("Register and SRAM clock pins: each register's and SRAM's internal power recomputed in the")
    lines.append("OpenROAD timer with the sign-off power run's Liberty, database, SPEF, port loads and activity,")
    lines.append("every pin but the clock pin at zero toggle density and its duty unchanged, so the remainder is")
    lines.append("the clock pin's own internal power. The same timer gives every instance's power as in")
    lines.append("power/instances.tsv (largest difference "
                 f"{max(level['worst'] for level in levels):.1e} W) before the change.")
    lines.append("")
    header = f"{'source':<40}{'class':<15}" + "".join(f"{level['name']:>11}" for level in levels)
    if top:
        header += f"{top['name'] + ', all':>11}"
    lines.append(header)
    rows = [("tree buffers and inverters", "clock", lambda level: level["split"]["tree"]),
            ("clock gates", "clock", lambda level: level["split"]["gate"]),
            ("register clock pins", "sequential", lambda level: level["split"]["register_pins"]),
            ("SRAM clock pins", "macro", lambda level: level["split"]["memory_pins"])]
    totals = {level["name"]: 0.0 for level in levels}
    for label, where, value in rows:
        line = f"{label:<40}{where:<15}"
        for level in levels:
            line += f"{value(level):>11.3f}"
            totals[level["name"]] += value(level)
        if top:
            line += f"{value(top) + top['counts']['block'] * value(partition):>11.3f}"
        lines.append(line)
    line = f"{'clock power':<55}" + "".join(f"{totals[level['name']]:>11.3f}" for level in levels)
    if top:
        all_clock = totals[top["name"]] + top["counts"]["block"] * totals[partition["name"]]
        line += f"{all_clock:>11.3f}"
    lines.append(line)
    line = f"{'share of the level':<55}" + "".join(
        f"{percent(totals[level['name']], sum(level['classes'].values())):>10.1f}%" for level in levels)
    if top:
        line += f"{percent(all_clock, sum(top['classes'].values())):>10.1f}%"
    lines.append(line)
    lines.append("")
    for level in levels:
        counts = level["counts"]
        lines.append(f"{level['name']}: {counts['tree']} tree cells, {counts['gate']} clock gates, "
                     f"{counts['register']} registers, {counts['memory']} SRAMs; register clock pins are "
                     f"{percent(level['split']['register_pins'], level['split']['register_internal']):.1f}% "
                     f"of the registers' internal power.")
    if top:
        lines.append(f"{top['name']}, all adds the {top['counts']['block']} partitions' figures to the top's own "
                     f"cells.")
    lines.append("Tree cells and clock gates include the switching power of the clock nets that they drive, "
                 "the clock pins' capacitance included.")

    lines.append("")
    lines.append("3. Clock gating")
    for level in levels:
        lines.append("")
        lines.append(f"{level['name']}: registers by first level of hierarchy; clock rates relative to the free "
                     f"clock at the port ({', '.join(level['roots'])}), mean over the group's registers")
        lines.append("")
        lines.append(f"{'group':<28}{'registers':>10}{'gated':>8}{'share':>9}{'gates':>7}{'clock rate':>12}")
        groups = level["groups"]
        order = sorted(groups, key=lambda key: (-groups[key]["registers"], key))
        all_registers = sum(group["registers"] for group in groups.values())
        all_gated = sum(group["gated"] for group in groups.values())
        for key in order:
            group = groups[key]
            lines.append(f"{key:<28}{group['registers']:>10}{group['gated']:>8}"
                         f"{percent(group['gated'], group['registers']):>8.1f}%{len(group['gates']):>7}"
                         f"{percent(group['rate'], group['registers']):>11.1f}%")
        all_rate = sum(group["rate"] for group in groups.values())
        lines.append(f"{'all':<28}{all_registers:>10}{all_gated:>8}{percent(all_gated, all_registers):>8.1f}%"
                     f"{level['gate_count']:>7}{percent(all_rate, all_registers):>11.1f}%")
        memories = level["memories"]
        if memories["count"]:
            lines.append(f"{'SRAMs':<28}{memories['count']:>10}{memories['gated']:>8}"
                         f"{percent(memories['gated'], memories['count']):>8.1f}%{'':>7}"
                         f"{percent(memories['rate'], memories['count']):>11.1f}%")
        if level["patterns"]:
            lines.append("")
            lines.append(f"{level['name']}: gated clocks (GCLK toggle rate relative to the free clock; indices "
                         f"folded into [*])")
            lines.append("")
            lines.append(f"{'clock gate':<48}{'gates':>6}{'registers':>10}{'min':>8}{'mean':>8}{'max':>8}")
            for pattern in sorted(level["patterns"]):
                entries = level["patterns"][pattern]
                rates = [rate for rate, _ in entries]
                lines.append(f"{pattern:<48}{len(entries):>6}{sum(count for _, count in entries):>10}"
                             f"{100 * min(rates):>7.2f}%{100 * sum(rates) / len(rates):>7.2f}%"
                             f"{100 * max(rates):>7.2f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build", help="folder that holds signoff/NAME/")
    parser.add_argument("--partition", default="rnc_bank")
    parser.add_argument("--top", default="rnc", help="top level, or '' for the partition alone")
    parser.add_argument("--limits", help="limits with [power] macro_mw (default signoff/PARTITION.limits.toml)")
    parser.add_argument("--timer", required=True, help="OpenROAD command line, without the script")
    parser.add_argument("--out", required=True, help="folder for the timer's tables and the report")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    out = Path(arguments.out)
    names = [arguments.partition] + ([arguments.top] if arguments.top else [])
    try:
        adders = macro_adders(arguments.limits or ROOT / "signoff" / f"{arguments.partition}.limits.toml")
        # every sign-off input first, so that a bad run stops before the timer
        inputs = {}
        for name in names:
            folder = run / "signoff" / name
            figures = signoff_figures(folder)
            signoff = signoff_instances(folder)
            inputs[name] = (figures, signoff, timer_inputs(folder))
        partition_power = inputs[arguments.partition][0]["power_mw"]
        for name, (figures, signoff, _) in inputs.items():
            listed = sum(values[3] for _, values in signoff.values()) * 1e3
            if name == arguments.partition:
                listed += sum(adders.get(cell, 0.0) for cell, _ in signoff.values())
            else:
                listed += partition_power * sum(cell == arguments.partition for cell, _ in signoff.values())
            if not close(listed, figures["power_mw"]):
                raise Failure(f"{name}: instances.tsv and the macro power add up to {listed:.6f} mW, "
                              f"report.json has {figures['power_mw']:.6f} mW")

        levels = []
        partition = None
        for name in names:
            figures, signoff, timer = inputs[name]
            blocks = [] if name == arguments.partition else [arguments.partition]
            run_timer(arguments.timer, timer, blocks, out / name)
            level = analyse(name, figures, signoff, timer_tables(out / name, signoff), adders, partition)
            if name == arguments.partition:
                partition = level
            levels.append(level)
    except Failure as error:
        print(f"POWER CLASSES FAIL: {error}")
        return 1

    top = levels[1] if len(levels) > 1 else None
    text = "\n".join(report(run, levels, partition, top)) + "\n"
    (out / "power_classes.txt").write_text(text)
    print(text, end="")
    print(f"POWER CLASSES PASS ({out / 'power_classes.txt'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

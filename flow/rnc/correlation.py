#!/usr/bin/env python3
# ============================================================================
# correlation.py : flow timing residual against sign-off, top level
# ============================================================================
"""Chooses the top's worst setup endpoints and slew pins from a sign-off run
and compares the flow's reading of them."""

import argparse
import math
import re
import sys
from pathlib import Path

SETUP_ROLES = ("setup", "output setup", "latch setup")
SLEW_ROW = re.compile(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)\s*$")


class Failure(Exception):
    pass


def lines_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    if not text.strip():
        raise Failure(f"{path} is empty")
    return text.splitlines()


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
def signoff_setup(path):
    """Worst setup slack in ps of each endpoint of sign-off's timing facts
    (tab-separated, times in ns)."""
    worst = {}
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            raise Failure(f"{path}:{number}: slack row with {len(fields)} fields")
        if fields[1] != "max" or fields[2] not in SETUP_ROLES:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise Failure(f"{path}:{number}: slack '{fields[4]}' is not a number")
        endpoint = fields[5]
        if endpoint not in worst or slack < worst[endpoint]:
            worst[endpoint] = slack
    if not worst:
        raise Failure(f"{path} holds no setup slack rows")
    return worst


def slew_rows(path):
    """Rows of a max_slew check report: pin, limit, slew and slack, in the
    report's unit."""
    lines = lines_of(path)
    heads = [index for index, line in enumerate(lines) if line.strip() == "max slew"]
    if not heads:
        raise Failure(f"{path} has no max slew section")
    rows = []
    for line in lines[heads[0] + 1:]:
        if not line.strip() or line.startswith("Pin") or line.startswith("---"):
            if rows:
                break
            continue
        match = SLEW_ROW.match(line)
        if not match:
            raise Failure(f"{path}: cannot read the slew row '{line}'")
        rows.append((match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4))))
    if not rows:
        raise Failure(f"{path}: the max slew section has no rows")
    return rows


# ----------------------------------------------------------------------------
# Choice of endpoints and pins
# ----------------------------------------------------------------------------
def select(options):
    out = Path(options.out)
    setup = signoff_setup(options.timing_facts)
    endpoints = sorted(setup.items(), key=lambda item: item[1])[:options.count]
    if len(endpoints) < options.count:
        raise Failure(f"{options.timing_facts} has only {len(endpoints)} setup endpoints")

    # The sign-off side must read sign-off's own worst slew, or its pins are
    # not sign-off's.
    slews = slew_rows(options.slews)
    if len(slews) < options.count:
        raise Failure(f"{options.slews} lists {len(slews)} pins, not {options.count}")
    reported = slew_rows(options.signoff_slew)[0]
    if slews[0][0] != reported[0] or abs(slews[0][2] - reported[2] * options.slew_unit) > 0.05:
        raise Failure(f"worst slew {slews[0][0]} {slews[0][2]:.2f} ps here, "
                      f"{reported[0]} {reported[2] * options.slew_unit:.2f} ps in {options.signoff_slew}")

    with open(out / "selection.tsv", "w") as table:
        for name, slack in endpoints:
            table.write(f"endpoint\t{name}\t{slack:.4f}\n")
        for name, limit, slew, _ in slews[:options.count]:
            table.write(f"pin\t{name}\t{slew:.4f}\t{limit:.4f}\n")
    (out / "endpoints.txt").write_text("".join(f"{name}\n" for name, _ in endpoints))
    (out / "pins.txt").write_text("".join(f"{row[0]}\n" for row in slews[:options.count]))
    print(f"correlation: {len(endpoints)} endpoints from {endpoints[0][1]:.1f} to {endpoints[-1][1]:.1f} ps, "
          f"{options.count} pins from {slews[0][2]:.1f} to {slews[options.count - 1][2]:.1f} ps")
    return 0


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def percentile(values, share):
    """Nearest-rank percentile of a list."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def row(label, values, unit):
    return (f"{label:34s} {sum(values) / len(values):9.2f} {percentile(values, 0.5):9.2f} "
            f"{percentile(values, 0.9):9.2f} {percentile(values, 0.95):9.2f} {min(values):9.2f} "
            f"{max(values):9.2f}  {unit}")


def summary(options):
    out = Path(options.out)
    chosen = {"endpoint": {}, "pin": {}}
    limits = {}
    for number, line in enumerate(lines_of(out / "selection.tsv"), 1):
        fields = line.split("\t")
        if fields[0] not in chosen or len(fields) != {"endpoint": 3, "pin": 4}[fields[0]]:
            raise Failure(f"selection.tsv:{number}: cannot read '{line}'")
        try:
            chosen[fields[0]][fields[1]] = float(fields[2])
            if fields[0] == "pin":
                limits[fields[1]] = float(fields[3])
        except ValueError:
            raise Failure(f"selection.tsv:{number}: cannot read '{line}'")
    flow = {"endpoint": {}, "pin": {}}
    constant = set()
    for number, line in enumerate(lines_of(options.flow), 1):
        fields = line.split("\t")
        if fields[0] not in flow or len(fields) != {"endpoint": 3, "pin": 4}[fields[0]]:
            raise Failure(f"{options.flow}:{number}: cannot read '{line}'")
        try:
            flow[fields[0]][fields[1]] = float(fields[2])
        except ValueError:
            raise Failure(f"{options.flow}:{number}: '{fields[2]}' is not a number")
        if fields[0] == "pin" and fields[3] == "1":
            constant.add(fields[1])
    for kind in chosen:
        missing = [name for name in chosen[kind] if name not in flow[kind]]
        if missing or not chosen[kind]:
            raise Failure(f"{options.flow} lacks {len(missing)} of {len(chosen[kind])} {kind}s, "
                          f"first {missing[:1]}")

    # A pin that case analysis holds constant gets no slew, or only the
    # wire's, from the flow's timer, while sign-off still checks it. Such
    # pins are listed on their own.
    untimed = sorted((name for name in chosen["pin"] if name in constant or flow["pin"][name] <= 0.0),
                     key=lambda name: -chosen["pin"][name])
    timed = {name: slew for name, slew in chosen["pin"].items() if name not in untimed}
    if not timed:
        raise Failure(f"{options.flow}: the flow times none of the chosen pins")

    setup = [flow["endpoint"][name] - slack for name, slack in chosen["endpoint"].items()]
    slew_ratio = [slew / flow["pin"][name] for name, slew in timed.items()]
    slew_gap = [slew - flow["pin"][name] for name, slew in timed.items()]
    aim = min(limits[name] * flow["pin"][name] / slew for name, slew in timed.items())
    worst_setup = max(chosen["endpoint"], key=lambda name: flow["endpoint"][name] - chosen["endpoint"][name])
    worst_slew = max(timed, key=lambda name: timed[name] / flow["pin"][name])

    text = [
        f"Flow timing against sign-off, {options.label}",
        f"{len(setup)} worst setup endpoints and {len(chosen['pin'])} worst slew pins of sign-off",
        "",
        f"{'':34s} {'mean':>9s} {'median':>9s} {'p90':>9s} {'p95':>9s} {'min':>9s} {'max':>9s}",
        row("setup slack, flow less sign-off", setup, "ps"),
        row("slew, sign-off less flow", slew_gap, "ps"),
        row("slew, sign-off over flow", slew_ratio, ""),
        "",
        f"widest setup gap   {worst_setup}: flow {flow['endpoint'][worst_setup]:.1f} ps, "
        f"sign-off {chosen['endpoint'][worst_setup]:.1f} ps",
        f"widest slew ratio  {worst_slew}: flow {flow['pin'][worst_slew]:.1f} ps, "
        f"sign-off {chosen['pin'][worst_slew]:.1f} ps",
        f"setup margin that covers every endpoint here   {max(0.0, max(setup)):.1f} ps",
        f"flow slew that stays within every limit here   {aim:.1f} ps",
    ]
    if untimed:
        text.append(f"pins held constant, not timed by the flow: {len(untimed)}, "
                    f"sign-off up to {chosen['pin'][untimed[0]]:.1f} ps at {untimed[0]}")
    (out / "correlation.txt").write_text("\n".join(text) + "\n")
    with open(out / "residuals.tsv", "w") as table:
        table.write("kind\tname\tsignoff_ps\tflow_ps\tresidual\n")
        for name, slack in chosen["endpoint"].items():
            table.write(f"endpoint\t{name}\t{slack:.2f}\t{flow['endpoint'][name]:.2f}\t"
                        f"{flow['endpoint'][name] - slack:.2f}\n")
        for name, slew in chosen["pin"].items():
            ratio = "constant" if name in untimed else f"{slew / flow['pin'][name]:.3f}"
            table.write(f"pin\t{name}\t{slew:.2f}\t{flow['pin'][name]:.2f}\t{ratio}\n")
    print("\n".join(text))
    return 0


def main(args):
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    choose = steps.add_parser("select", help="choose endpoints and pins from a sign-off run")
    choose.add_argument("--timing-facts", required=True, help="sign-off's sta.tsv of func, SS")
    choose.add_argument("--signoff-slew", required=True, help="sign-off's max_slew.rpt of func, SS")
    choose.add_argument("--slew-unit", type=float, default=1000.0, help="ps per unit of that report")
    choose.add_argument("--slews", required=True, help="signoff_slews.rpt of correlation.tcl")
    choose.add_argument("--count", type=int, default=100)
    choose.add_argument("--out", required=True)
    compare = steps.add_parser("summary", help="compare the flow's reading with sign-off's")
    compare.add_argument("--flow", required=True, help="flow.tsv of correlation.tcl")
    compare.add_argument("--label", default="top level")
    compare.add_argument("--out", required=True)
    options = parser.parse_args(args)
    try:
        return select(options) if options.step == "select" else summary(options)
    except Failure as failure:
        print(f"correlation.py: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ============================================================================
# break_netlist.py : faulty netlist copies for the checks' own failure runs
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from harness import level_settings, load_design, model_files, port_width  # noqa: E402
from netlist import NetlistError  # noqa: E402
from scan_shift import BUFFER, INVERTER, SEQUENTIAL, Tracer, read_chain_list  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance statement in a flat netlist."""
    pattern = re.compile(r"(?m)^[ \t]*[A-Za-z_][A-Za-z0-9_$]*[ \t]+\\?" + re.escape(name) + r"[ \t\n]*\(")
    match = pattern.search(text)
    if match is None:
        raise NetlistError(f"no instance {name} in the netlist")
    end = text.index(";", match.end())
    return match.start(), end


def replace_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", statement)
    if connection is None:
        raise NetlistError(f"{name} has no connection on {pin}")
    # An escaped identifier ends at white space, so it keeps one before ')'.
    if value.startswith("\\") and not value.endswith(" "):
        value += " "
    changed = statement[:connection.start(1)] + value + statement[connection.end(1):]
    return text[:start] + changed + text[end:], connection.group(1).strip()


def pin_value(text, name, pin):
    return replace_pin(text, name, pin, "")[1]


# ----------------------------------------------------------------------------
# Scan link cut
# ----------------------------------------------------------------------------
def cut_scan(args, text):
    chains = read_chain_list(args.chains)
    chain = chains[args.chain]
    flop = chain["members"][len(chain["members"]) // 2]
    text, old = replace_pin(text, flop, "SI", "")
    return text, (f"chain {chain['index']} cut at flop {len(chain['members']) // 2} of {chain['length']}: "
                  f"{flop}/SI was {old}, now open")


# ----------------------------------------------------------------------------
# Lock-up latch and synchronizer faults
# ----------------------------------------------------------------------------
def first_latched_chain(args):
    """The first whole chain of the level that passes a lock-up latch."""
    modules, design = load_design([args.netlist] + args.partition_netlist, args.top, model_files(args.models))
    tracer = Tracer(design)
    for chain in range(port_width(modules[args.top], "scan_in") or 1):
        flops, _, broken, latches = tracer.chain(f"scan_out[{chain}]", f"scan_in[{chain}]")
        if latches and not broken:
            return chain, flops, latches
    raise NetlistError("no whole chain passes a lock-up latch")


def bypass_lockup(args, text):
    chain, flops, latches = first_latched_chain(args)
    position, latch = latches[0]
    data = pin_value(text, latch, "D")
    start, end = instance_span(text, latch)
    text = text[:start] + text[end + 1:]
    text, old = replace_pin(text, flops[position], "SI", data)
    return text, (f"chain {chain}: lock-up latch {latch} removed, {flops[position]}/SI was {old}, "
                  f"now {data} from {flops[position - 1]}")


def open_lockup_high(args, text):
    chain, _, latches = first_latched_chain(args)
    latch = latches[0][1]
    start, end = instance_span(text, latch)
    statement = text[start:end]
    changed = re.sub(r"^(\s*)DLL", r"\1DHL", statement)
    if changed == statement:
        raise NetlistError(f"lock-up latch {latch} is not a DLL cell")
    return text[:start] + changed + text[end:], (f"chain {chain}: lock-up latch {latch} made transparent "
                                                 f"while its clock is high")


def end_run_on_first_stage(args, text):
    """Swaps the flop ahead of a lock-up latch with a synchronizer's first stage
    earlier in its run, so that the first stage feeds the latch. The chain keeps
    its length, and the chain list is rewritten to the new order."""
    chain, flops, latches = first_latched_chain(args)
    last = latches[0][0] - 1
    globs = level_settings(args.top, "shift").get("first_stages", [])
    stage = next((index for index in range(last - 1)
                  if any(fnmatch.fnmatchcase(flops[index], glob) for glob in globs)), None)
    if stage is None:
        raise NetlistError(f"chain {chain} has no first stage two or more flops ahead of {flops[last]}")
    first, after, final, latch = flops[stage], flops[stage + 1], flops[last], latches[0][1]
    first_in, final_in = pin_value(text, first, "SI"), pin_value(text, final, "SI")
    first_out, final_out = pin_value(text, first, "QN"), pin_value(text, final, "QN")
    text, _ = replace_pin(text, first, "SI", final_in)
    text, _ = replace_pin(text, final, "SI", first_in)
    text, _ = replace_pin(text, after, "SI", final_out)
    text, _ = replace_pin(text, latch, "D", first_out)

    lines = Path(args.chains).read_text().splitlines()
    header = next(index for index, line in enumerate(lines) if re.match(rf"chain\s+{chain}\s", line))
    swap = {}
    for index in range(header + 1, len(lines)):
        if not lines[index].startswith((" ", "\t")):
            break
        name = lines[index].strip().replace("\\", "")
        if name in (first, final):
            swap[name] = index
    if len(swap) != 2:
        raise NetlistError(f"{args.chains} does not list {first} and {final} in chain {chain}")
    lines[swap[first]], lines[swap[final]] = lines[swap[final]], lines[swap[first]]
    Path(args.out_chains).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out_chains).write_text("\n".join(lines) + "\n")
    return text, (f"chain {chain}: first stage {first} moved from flop {stage} to flop {last}, "
                  f"ahead of lock-up latch {latch}, and {final} to flop {stage}; list in {args.out_chains}")


# ----------------------------------------------------------------------------
# Reset tie-off
# ----------------------------------------------------------------------------
def tie_reset(args, text):
    modules, design = load_design([args.netlist], args.top, model_files(args.models))
    driven = design.drivers()
    pins = design.cell_pins

    def single_input(master):
        inputs = [pin for pin, direction in pins[master].items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    # nets that carry the reset through buffers and inverters, with the
    # value each holds once the reset is released
    released = {design.port_nets[args.reset]: 1}
    queue = deque(released)
    loads = {}
    for index, (path, master, cell_pins) in enumerate(design.cells):
        for pin, net in cell_pins.items():
            if pins[master].get(pin) == "input":
                loads.setdefault(net, []).append(index)
    while queue:
        net = queue.popleft()
        for index in loads.get(net, []):
            path, master, cell_pins = design.cells[index]
            if BUFFER.match(master) or INVERTER.match(master):
                output = next(n for p, n in cell_pins.items() if pins[master].get(p) == "output")
                if output not in released:
                    released[output] = released[net] ^ bool(INVERTER.match(master))
                    queue.append(output)

    # the flop behind the output port
    net = design.port_nets[args.port]
    while True:
        kind, item, pin = driven[net][0]
        path, master, cell_pins = design.cells[item]
        if SEQUENTIAL.match(master):
            break
        net = cell_pins[single_input(master)]
    flop = path
    data_pin = "D"

    # first gate in the flop's data cone with a reset input
    queue = deque([(cell_pins[data_pin], 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        if net in seen or depth > 8:
            continue
        seen.add(net)
        found = driven.get(net)
        if not found or found[0][0] != "cell":
            continue
        path, master, cell_pins = design.cells[found[0][1]]
        if SEQUENTIAL.match(master) or not master.endswith(("_L", "_SL", "_R")):
            continue
        for pin, input_net in sorted(cell_pins.items()):
            if pins[master].get(pin) != "input":
                continue
            if input_net in released and not (BUFFER.match(master) or INVERTER.match(master)):
                value = f"1'b{released[input_net]}"
                text, old = replace_pin(text, path, pin, value)
                return text, (f"{path}/{pin} ({master}) in the data cone of {flop}, which drives {args.port}, "
                              f"was {old}, now {value}")
            queue.append((input_net, depth + 1))
    raise NetlistError(f"no reset input in the data cone of {flop}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-cut", "reset-tie", "lockup-bypass", "lockup-phase",
                                          "first-stage-last"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="scan-cut, first-stage-last: chain list")
    parser.add_argument("--chain", type=int, default=0, help="scan-cut: chain to cut")
    parser.add_argument("--partition-netlist", action="append", default=[],
                        help="lockup-*, first-stage-last: netlist of a partition")
    parser.add_argument("--out-chains", help="first-stage-last: chain list in the new order")
    parser.add_argument("--top", help="reset-tie, lockup-*, first-stage-last: module")
    parser.add_argument("--models", help="reset-tie, lockup-*, first-stage-last: model list")
    parser.add_argument("--reset", default="core_rst_n", help="reset-tie: reset input")
    parser.add_argument("--port", help="reset-tie: output whose flop loses its reset")
    args = parser.parse_args()

    faults = {"scan-cut": cut_scan, "reset-tie": tie_reset, "lockup-bypass": bypass_lockup,
              "lockup-phase": open_lockup_high, "first-stage-last": end_run_on_first_stage}
    text = Path(args.netlist).read_text()
    try:
        text, note = faults[args.fault](args, text)
    except (NetlistError, OSError, KeyError, IndexError, StopIteration, TypeError) as error:
        print(f"cannot make the faulty netlist: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"faulty copy {args.out}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

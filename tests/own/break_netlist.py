#!/usr/bin/env python3
# ============================================================================
# break_netlist.py : faulty netlist copies for the checks' own failure runs
# ============================================================================

import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from harness import load_design, model_files  # noqa: E402
from netlist import NetlistError  # noqa: E402
from scan_shift import BUFFER, INVERTER, SEQUENTIAL, read_chain_list  # noqa: E402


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
    changed = statement[:connection.start(1)] + value + statement[connection.end(1):]
    return text[:start] + changed + text[end:], connection.group(1).strip()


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
    parser.add_argument("fault", choices=["scan-cut", "reset-tie"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="scan-cut: chain list")
    parser.add_argument("--chain", type=int, default=0, help="scan-cut: chain to cut")
    parser.add_argument("--top", help="reset-tie: module")
    parser.add_argument("--models", help="reset-tie: model list")
    parser.add_argument("--reset", default="core_rst_n", help="reset-tie: reset input")
    parser.add_argument("--port", help="reset-tie: output whose flop loses its reset")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    try:
        text, note = cut_scan(args, text) if args.fault == "scan-cut" else tie_reset(args, text)
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"cannot make the faulty netlist: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"faulty copy {args.out}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

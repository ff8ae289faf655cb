#!/usr/bin/env python3
# ============================================================================
# layers.py : routing layers of signal and supply wiring in a DEF
# ============================================================================

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
WIRING_KEYS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


def technology(lef_path):
    text = Path(lef_path).read_text()
    order = [name for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
             if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\b", text, re.M | re.S):
        vias[name] = {layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer in order}
    return order, vias


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            yield match.group(1), match.group(2)


def net_use(body):
    use = re.search(r"\+\s*USE\s+(\w+)", body)
    return use.group(1) if use else "SIGNAL"


def wiring_layers(body, order, vias):
    layers = Counter()
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    for index, token in enumerate(tokens):
        if token in WIRING_KEYS and index + 1 < len(tokens) and tokens[index + 1] in order:
            layers[tokens[index + 1]] += 1
        elif token in vias:
            for layer in vias[token]:
                layers[layer] += 1
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+" and tokens[index + 1:index + 2] and \
                tokens[index + 1] in order:
            layers[tokens[index + 1]] += 1
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--limits", required=True, help="sign-off limits with [routing] top_layer and top_supply_layer")
    args = parser.parse_args()

    failures = []
    try:
        routing = tomllib.loads(Path(args.limits).read_text())["routing"]
        signal_top, supply_top = routing["top_layer"], routing["top_supply_layer"]
        order, vias = technology(args.tech_lef)
        text = Path(args.def_file).read_text()
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  cannot read the inputs: {error!r}")
        print("LAYERS FAIL")
        return 1
    for layer in (signal_top, supply_top):
        if layer not in order:
            failures.append(f"limit layer {layer} is not a routing layer of {args.tech_lef}")

    via_section = section(text, "VIAS") or ""
    for name, body in statements(via_section):
        named = set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body))
        layers = {layer for pair in named for layer in pair}
        layers |= set(re.findall(r"\+\s*RECT\s+(\S+)", body))
        vias[name] = {layer for layer in layers if layer in order}

    found = {"signal wires": Counter(), "supply wires": Counter(), "signal pins": Counter(), "supply pins": Counter()}
    missing = [name for name in ("NETS", "SPECIALNETS", "PINS") if section(text, name) is None]
    if missing:
        failures.append(f"{args.def_file} has no {', '.join(missing)} section")
    for name in ("NETS", "SPECIALNETS"):
        for net, body in statements(section(text, name) or ""):
            kind = "supply wires" if net_use(body) in SUPPLY_USES else "signal wires"
            found[kind].update(wiring_layers(body, order, vias))
    for _, body in statements(section(text, "PINS") or ""):
        kind = "supply pins" if net_use(body) in SUPPLY_USES else "signal pins"
        found[kind].update(re.findall(r"\+\s*LAYER\s+(\S+)", body))

    limit = {"signal wires": signal_top, "signal pins": signal_top,
             "supply wires": supply_top, "supply pins": supply_top}
    print(f"{'kind':<13} {'limit':<6} " + " ".join(f"{layer:>8}" for layer in order))
    for kind, layers in found.items():
        print(f"{kind:<13} {limit[kind]:<6} " + " ".join(f"{layers[layer]:>8}" for layer in order))
        if limit[kind] not in order:
            continue
        top = order.index(limit[kind])
        for layer, count in layers.items():
            if layer not in order:
                failures.append(f"{kind}: {count} shapes on unknown layer {layer}")
            elif order.index(layer) > top:
                failures.append(f"{kind}: {count} shapes on {layer}, above {limit[kind]}")
    if not sum(found["signal wires"].values()):
        failures.append(f"no routed signal wire in {args.def_file}, so the signal layers cannot be judged")
    if not sum(found["supply wires"].values()):
        failures.append(f"no supply wiring in {args.def_file}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("LAYERS FAIL" if failures else "LAYERS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# provisional_bank.py : planning abstract of the partition
# ==============================================================================
"""Planning abstract of rnc_bank at its planned size.

It stands in for the partition's own views until its flow has written them.
Each port's timing arc leaves the top exactly its budget from the
partition's constraints.
"""

import argparse
import re
from pathlib import Path

PERIOD = 1111
SETUP_UNCERTAINTY = 35
DBU_GRID = 0.001

# ------------------------------------------------------------------------------
# Ports of the partition
# ------------------------------------------------------------------------------
PORTS = [
    ("core_clk", "input", 1), ("core_rst_n", "input", 1),
    ("req_valid", "input", 1), ("req_port", "input", 2), ("req_ptr", "input", 36), ("req_tag", "input", 16),
    ("own_req_valid", "output", 1), ("own_req_kind", "output", 2), ("own_req_port", "output", 2),
    ("own_grant", "input", 1),
    ("rsp_valid", "output", 4), ("rsp_retry", "output", 1), ("rsp_node", "output", 256), ("rsp_tag", "output", 16),
    ("fill_valid", "input", 1), ("fill_ready", "output", 1), ("fill_index", "input", 4), ("fill_gen", "input", 3),
    ("fill_ptr", "input", 36), ("fill_node", "input", 256),
    ("miss_valid", "output", 1), ("miss_ready", "input", 1), ("miss_index", "output", 4), ("miss_gen", "output", 3),
    ("miss_ptr", "output", 36),
    ("cfg_invalidate", "input", 1), ("cfg_resend", "input", 1),
    ("status_idle", "output", 1), ("status_sweeping", "output", 1),
    ("scan_en", "input", 1), ("test_mode", "input", 1), ("scan_in", "input", 2), ("scan_out", "output", 2),
]


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def read_settings(config):
    settings = {}
    for line in config.read_text().splitlines():
        match = re.match(r"\s*export\s+(RNC_\w+)\s*\??=\s*([0-9.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def read_budgets(sdc):
    """Port pattern lists and their -max delays, from the partition's constraints."""
    text = sdc.read_text()
    groups = {name: body.split() for name, body in
              re.findall(r"set\s+(\w+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text)}
    budgets = []
    for kind, value, name in re.findall(r"set_(input|output)_delay\s+\{\*\}\$outside\s+-max\s+(\d+)\s+\$(\w+)", text):
        for pattern in groups[name]:
            budgets.append((kind, pattern, int(value)))
    return budgets


def budget_of(name, direction, budgets):
    for kind, pattern, value in budgets:
        if kind == direction and re.fullmatch(pattern.replace("*", ".*"), name):
            return value
    return None


def snap(value):
    return round(value / DBU_GRID) * DBU_GRID


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def write_lef(path, width, height):
    track = 0.048
    depth = 0.384
    node = []
    for bit in range(256):
        node += [f"rsp_node[{bit}]", f"fill_node[{bit}]"]
    control = []
    for name, direction, width_bits in PORTS:
        if name in ("rsp_node", "fill_node"):
            continue
        control += bits(name, width_bits)
    node_span = (0.5, 0.64 * width)
    control_span = (0.66 * width, width - 0.5)
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "MACRO rnc_bank", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN rnc_bank 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    directions = {b: d for name, d, w in PORTS for b in bits(name, w)}

    def place(names, span):
        step = (span[1] - span[0]) / len(names)
        step = max(track, round(step / track) * track)
        x = span[0]
        for name in names:
            x_track = snap(round(x / track) * track)
            use = "CLOCK" if name == "core_clk" else "SIGNAL"
            lines.extend([f"  PIN {name}", f"    DIRECTION {directions[name].upper()} ;", f"    USE {use} ;",
                          "    PORT", "      LAYER M5 ;",
                          f"        RECT {x_track - 0.012:.3f} {height - depth:.3f} {x_track + 0.012:.3f} {height:.3f} ;",
                          "    END", f"  END {name}"])
            x += step

    place(node, node_span)
    place(control, control_span)

    # supply straps on M6, as the partition's grid draws them
    straps = {"VDD": [], "VSS": []}
    y = 0.513
    while y + 0.288 < height:
        straps["VDD"].append(y)
        if y + 0.384 + 0.288 < height:
            straps["VSS"].append(y + 0.384)
        y += 5.4
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"])
        for y0 in straps[net]:
            lines.append(f"        RECT 0.000 {y0:.3f} {width:.3f} {y0 + 0.288:.3f} ;")
        lines.extend(["    END", f"  END {net}"])

    # the partition owns M1 to M6, but for its pin ends and supply straps
    lines.extend(["  OBS"])
    for layer in ("M1", "M2", "M3", "M4"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"])
    lines.extend(["    LAYER M5 ;", f"      RECT 0.000 0.000 {width:.3f} {height - depth - 0.1:.3f} ;"])
    lines.append("    LAYER M6 ;")
    edges = sorted(straps["VDD"] + straps["VSS"])
    low = 0.0
    for y0 in edges:
        if y0 - 0.05 > low:
            lines.append(f"      RECT 0.000 {low:.3f} {width:.3f} {y0 - 0.05:.3f} ;")
        low = y0 + 0.288 + 0.05
    if low < height:
        lines.append(f"      RECT 0.000 {low:.3f} {width:.3f} {height:.3f} ;")
    lines.extend(["  END", "END rnc_bank", "", "END LIBRARY", ""])
    path.write_text("\n".join(lines))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def write_liberty(path, corner, scale, area, budgets):
    voltage, temperature = {"slow": (0.63, 100), "typical": (0.70, 25), "fast": (0.77, 0)}[corner]
    out = [f"library (rnc_bank_{corner}) {{",
           "  delay_model : table_lookup ;", "  time_unit : \"1ps\" ;", "  voltage_unit : \"1V\" ;",
           "  current_unit : \"1mA\" ;", "  pulling_resistance_unit : \"1kohm\" ;",
           "  leakage_power_unit : \"1nW\" ;", "  capacitive_load_unit (1, ff) ;",
           f"  nom_process : 1 ; nom_voltage : {voltage} ; nom_temperature : {temperature} ;",
           f"  operating_conditions ({corner}) {{ process : 1 ; voltage : {voltage} ; temperature : {temperature} ; }}",
           f"  default_operating_conditions : {corner} ;",
           "  input_threshold_pct_rise : 50 ; input_threshold_pct_fall : 50 ;",
           "  output_threshold_pct_rise : 50 ; output_threshold_pct_fall : 50 ;",
           "  slew_lower_threshold_pct_rise : 10 ; slew_upper_threshold_pct_rise : 90 ;",
           "  slew_lower_threshold_pct_fall : 10 ; slew_upper_threshold_pct_fall : 90 ;",
           "  slew_derate_from_library : 1 ;"]
    for width in sorted({w for _, _, w in PORTS if w > 1}):
        out.append(f"  type (bus{width}) {{ base_type : array ; data_type : bit ; bit_width : {width} ; "
                   f"bit_from : {width - 1} ; bit_to : 0 ; }}")
    out.extend(["  cell (rnc_bank) {", f"    area : {area:.3f} ;", "    is_macro_cell : true ;",
                "    dont_touch : true ;", "    dont_use : true ;",
                "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }",
                "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"])

    def scalar(kind, value):
        return f"{kind} (scalar) {{ values (\"{value:.1f}\") ; }}"

    for name, direction, width in PORTS:
        head = f"    pin ({name}) {{" if width == 1 else f"    bus ({name}) {{ bus_type : bus{width} ;"
        out.append(head)
        out.append(f"      direction : {direction} ;")
        if name == "core_clk":
            out.extend(["      clock : true ;", "      capacitance : 8.0 ;", "    }"])
            continue
        if direction == "input":
            budget = budget_of(name, "input", budgets) or 0
            setup = scale * (PERIOD - SETUP_UNCERTAINTY - budget) if budget else scale * 60.0
            out.extend(["      capacitance : 1.0 ;",
                        "      timing () { related_pin : \"core_clk\" ; timing_type : setup_rising ;",
                        f"        {scalar('rise_constraint', setup)} {scalar('fall_constraint', setup)} }}",
                        "      timing () { related_pin : \"core_clk\" ; timing_type : hold_rising ;",
                        f"        {scalar('rise_constraint', scale * 10.0)} {scalar('fall_constraint', scale * 10.0)} }}"])
        else:
            budget = budget_of(name, "output", budgets) or 0
            delay = scale * (PERIOD - SETUP_UNCERTAINTY - budget) if budget else scale * 200.0
            out.extend(["      max_capacitance : 40.0 ;",
                        "      timing () { related_pin : \"core_clk\" ; timing_type : rising_edge ;",
                        f"        {scalar('cell_rise', delay)} {scalar('cell_fall', delay)}",
                        f"        {scalar('rise_transition', scale * 25.0)} {scalar('fall_transition', scale * 25.0)} }}"])
        out.append("    }")
    out.extend(["  }", "}", ""])
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="the partition's shared constraints")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    width, height = settings["RNC_BANK_WIDTH"], settings["RNC_BANK_HEIGHT"]
    budgets = read_budgets(args.sdc)
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "rnc_bank.lef", width, height)
    write_liberty(args.out / "rnc_bank_slow.lib", "slow", 1.0, width * height, budgets)
    write_liberty(args.out / "rnc_bank_typical.lib", "typical", 0.75, width * height, budgets)
    write_liberty(args.out / "rnc_bank_fast.lib", "fast", 0.55, width * height, budgets)
    print(f"provisional rnc_bank {width} x {height} um in {args.out}")


if __name__ == "__main__":
    main()

# Klangor-RNC top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 cells

# The 2.5% static drop is shared: 2.0% in the top, 0.5% in the partition.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.040]

# Clocks: scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Walker ports
[[timing.port]]
name = "walker_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Link ports
[[timing.port]]
name = "link_in_*"
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "link_out_*"
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Throughput and hit latency from the testbench
[[goal]]
figure = "bench_hit_nodes_per_cycle"
min = 3.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

# Outline fixed at RTL freeze: an L in the 664.2 um by 332.1 um box, its northeast quarter
# (332.1 um by 166.05 um) notched out for the router. The figure is the box's area, so the goal
# fixes the box; the project's own outline check holds the notch.
[[goal]]
figure = "die_area_um2"
min = 220580
max = 220581

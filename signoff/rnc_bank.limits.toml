# Klangor-RNC cache-bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells

# The 2.5% static drop is shared: 0.5% in the partition, 2.0% in the top.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at full rate
[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeram7_64x28 = 0.6 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline fixed at RTL freeze: 126.144 um by 83.430 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 10525

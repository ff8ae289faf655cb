# =============================================================================
# rnc.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/rnc.limits.toml"
design  = "designs/rnc.json"

[files]
synth = "build/rnc/synth/rnc.v"
def   = "build/rnc/final/rnc.def"
gds   = "build/rnc/final/rnc.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func/rnc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/rnc.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "rnc_bank"
lef  = "build/rnc_bank/views/rnc_bank.lef"
gds  = "build/rnc_bank/final/rnc_bank.gds"
lib  = { slow = "build/rnc_bank/views/rnc_bank_slow.lib", typical = "build/rnc_bank/views/rnc_bank_typical.lib", fast = "build/rnc_bank/views/rnc_bank_fast.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# -----------------------------------------------------------------------------
# Extra bench
# -----------------------------------------------------------------------------
# Directed reset and configuration sequences: configuration flits that a core
# reset leaves at the router, the walker ports while a register-1 write
# waits, and the miss-table generations across a core reset and a reset of
# both; and the round-robin order of a bank's grants to the four ports.
[[extra_bench]]
top       = "rnc_sequence_tb"
files     = ["tb/rnc_sequence_tb.sv"]
plusargs  = ["+case=stale_fill", "+case=held_repeat", "+case=config_router", "+case=port_closure",
             "+case=generation_restart", "+case=round_robin"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched ahead of the clock tree; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latch of a scan chain between its link_clk and core_clk flops, transparent while link_clk is low"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_*"]
to     = ["scan_out"]
reason = "link_clk is the last domain of each chain that holds its flops, so such a chain ends on a link_clk flop, the last by placement (a link FIFO entry or an outbound flit register in runs W3 and W6); every link_clk flop lies in a u_ module of the top, and no core_clk flop forms a crossing to scan_out; the scan outputs are read only in shift mode, where one tester clock drives both domains"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_reset_ctrl.u_core_sync.stage1_q", "u_reset_ctrl.u_core_sync.stage2_q"]
reason = "core reset synchronizer, asserted at once and released on core_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["link_rst_n"]
to     = ["u_reset_ctrl.u_link_sync.stage1_q", "u_reset_ctrl.u_link_sync.stage2_q",
          "u_reset_ctrl.u_core_link_sync.stage1_q", "u_reset_ctrl.u_core_link_sync.stage2_q"]
reason = "link reset synchronizers in the link domain and, for the FIFO core sides, in the core domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset_ctrl.u_core_sync.stage2_q"]
reason = "synchronized core reset carried into the link domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_in.read_gray_q", "u_fifo_in.write_gray_q", "u_fifo_out.read_gray_q", "u_fifo_out.write_gray_q"]
reason = "Gray-coded pointers of the two link FIFOs, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_in.g_entry[*].data_q"]
reason = "link-to-core FIFO words, read only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_out.g_entry[*].data_q"]
to     = ["u_link_out.flit_q"]
reason = "core-to-link FIFO words, read only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "link_rst_n"]
reason = "asynchronous assertion: each synchronizer's output falls with its raw reset through the flops' clear, and the registers behind it take that level as a synchronous reset; release is synchronous (specification, section 6.2)"

# Shift mode, where scan_en is free and test_mode bypasses the synchronizers
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "link_rst_n"]
reason = "test_mode bypasses every reset synchronizer, so each reset reaches its registers directly as a tester input, and the shift constraints bound every such path within 9 ns"

[[crossing]]
scheme = "reset"
modes  = ["shift"]
from   = ["u_reset_ctrl.u_core_sync.stage2_q"]
reason = "synchronized core reset carried into the link domain by a two-flop synchronizer, as in functional mode"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_*"]
to     = ["scan_out"]
reason = "chains 3 and 6 end on link_clk flops (the outbound FIFO's write-pointer synchronizer and an inbound FIFO entry in run C3); the tester strobes scan_out once in each shift cycle, and the shift constraints bound each path to it within 9 ns"

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# -----------------------------------------------------------------------------
# Shift mode keeps the functional budgets of the walker and link ports.
[[timing.port]]
name      = "walker_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "link_*"
modes     = ["shift"]
input_ns  = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8.0

# The tester's scan pins: 40% of the period outside.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# clocks, resets and test pins
[[timing.port]]
name      = "*_clk"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*_rst_n"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

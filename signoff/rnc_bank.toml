# =============================================================================
# rnc_bank.toml : sign-off configuration of the cache-bank partition
# =============================================================================

include = "signoff/rnc_bank.limits.toml"
design  = "designs/rnc_bank.json"

[files]
synth = "build/rnc_bank/synth/rnc_bank.v"
def   = "build/rnc_bank/final/rnc_bank.def"
gds   = "build/rnc_bank/final/rnc_bank.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func/rnc_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/rnc_bank.sdc"]

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# -----------------------------------------------------------------------------
# Partition bench
# -----------------------------------------------------------------------------
# The top ORs the banks' status, so its bench cannot see one bank's. This
# bench drives one bank as the top does and checks the partition's own ports.
[[extra_bench]]
top       = "rnc_bank_tb"
files     = ["tb/rnc_tb_pkg.sv", "tb/rnc_bank_tb.sv"]
plusargs  = ["+test=status", "+test=limits"]
timescale = "1ns/1ps"

# The top's directed reset, configuration and contention sequences, with this
# partition's RTL in all eight banks. The top's bench accepts any generation
# after a reset of both, and generation_restart checks that every entry
# restarts there.
[[extra_bench]]
top       = "rnc_sequence_tb"
files     = ["rtl/rnc_async_fifo.sv", "rtl/rnc_config.sv", "rtl/rnc_fill_assembler.sv",
             "rtl/rnc_link_in.sv", "rtl/rnc_link_out.sv", "rtl/rnc_miss_arbiter.sv",
             "rtl/rnc_own_queue.sv", "rtl/rnc_port_in.sv", "rtl/rnc_req_arbiter.sv",
             "rtl/rnc_reset_ctrl.sv", "rtl/rnc_retry_queue.sv", "rtl/rnc_rsp_lane.sv",
             "rtl/rnc_rsp_queue.sv", "rtl/rnc_slot_tracker.sv", "rtl/rnc.sv",
             "tb/rnc_sequence_tb.sv"]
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
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Port budgets from flat timing of the routed top (floorplan document, section 6)
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "req_*"
input_ns  = [0.0, 0.915]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "own_grant"
input_ns  = [0.0, 0.915]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# The valids of the fills and of the responses have budgets of their own.
[[timing.port]]
name      = "fill_valid"
input_ns  = [0.0, 0.820]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "fill_*"
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.785]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "miss_*"
input_ns  = [0.0, 0.735]
output_ns = [0.0, 0.820]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "core_rst_n"
input_ns  = [0.0, 0.505]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "rsp_valid*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.870]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 45.0

[[timing.port]]
name      = "rsp_*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.815]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 45.0

[[timing.port]]
name      = "own_req_*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.805]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "status_*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.805]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# The tester's 40% of the shift period and 30% for the top's enable tree
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "core_clk"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition holds no reset synchronizer or test multiplexer; test_mode completes its scan port set and is read only at the top"

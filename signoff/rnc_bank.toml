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
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

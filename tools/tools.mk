# ============================================================================
# tools.mk : the team's tools and their options
# ============================================================================

TOOLS_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS  ?= 6

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# synth.tcl reads SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_LIBS,
# SYNTH_MACRO_LIBS, SYNTH_DONT_USE, SYNTH_BLACKBOXES and SYNTH_OUT_DIR.
SYNTH_EXE     ?= gatesyn
SYNTH_RUN      = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The flow scripts take OpenROAD's commands, which this tool runs.
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_RUN        = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)

# The top's repair settings (the tool's own options), which the top's flow
# hooks source ahead of each repair.
PNR_TOP_REPAIR_VARS = RNC_REPAIR_SETTINGS=$(TOOLS_DIR)/repair_settings.tcl $(PNR_ROUTE_ESTIMATE_VARS)

# The wire estimate on the global route (the tool's own command), which the
# hooks after global routing source at both levels.
PNR_ROUTE_ESTIMATE_VARS = RNC_ROUTE_ESTIMATE=$(TOOLS_DIR)/route_estimate.tcl

# Repair of a routed design, sourced by the top's timing ECO (eco.tcl).
ECO_REPAIR_TCL ?= $(TOOLS_DIR)/routed_repair.tcl

# The router's check for open nets, sourced by the top's timing ECO.
ECO_WIRING_TCL ?= $(TOOLS_DIR)/wiring_check.tcl

# Clock tree options, passed to the stock flow as CTS_ARGS. Without a skew
# bound the tree builder spends skew on data paths. Clock gates are not
# copied, so every gate of the netlist stays as it is. Skew in ps.
PNR_CTS_SKEW  ?= 25
PNR_CTS_ARGS   = -max_skew $(PNR_CTS_SKEW) -no_gate_clones

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# equiv.sh TOP NETLIST OUT_DIR STAGES_DIR SOURCES..., with EQUIV_LIBS,
# EQUIV_CLOCKS, EQUIV_RESET, EQUIV_CONSTANTS, EQUIV_REMOVE_PORTS and
# EQUIV_IGNORED_CELLS
EQUIV_EXE     ?= eqcheck
EQUIV_BUDGET  ?= 1800
EQUIV_RUN      = EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) EQUIV_THREADS=$(TOOL_THREADS) \
                 EQUIV_BUDGET=$(EQUIV_BUDGET) $(TOOLS_DIR)/equiv.sh

.PHONY: eqcheck-rnc_bank
eqcheck-rnc_bank: equiv-rnc_bank

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM_EXE       ?= poppy

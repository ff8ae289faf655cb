# ============================================================================
# flow.mk : partition flow stages as make targets
# ============================================================================

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR    ?= $(abspath $(FLOW_MK_DIR)/..)
BUILD_DIR   ?= $(ROOT_DIR)/build
include $(ROOT_DIR)/flow/common/platform.mk
ifndef TOOLS_DIR
include $(ROOT_DIR)/tools/tools.mk
endif

PYTHON      ?= python3
OPENROAD    ?= openroad
STAMP        = $(PYTHON) $(ROOT_DIR)/flow/common/stamp.py
SIGNOFF_SDC_DIR ?= /opt/signoff

.PHONY: platform
platform: $(PLATFORM_DIR)/.inputs.sha256

# ============================================================================
# Withdrawn shapes
# ============================================================================
.PHONY: check-withdrawn-selftest
check-withdrawn-selftest:
	@if $(PYTHON) $(ROOT_DIR)/flow/common/check_withdrawn.py $(ROOT_DIR)/tests/cases/withdrawn_bad.v; then \
	  echo "check_withdrawn.py passed a netlist that holds a withdrawn SRAM"; exit 1; \
	else \
	  echo "check_withdrawn.py failed on tests/cases/withdrawn_bad.v, as it must"; \
	fi

# ============================================================================
# Partition sources
# ============================================================================
BANK_DIR       = $(BUILD_DIR)/rnc_bank
BANK_PLACED_DEF = $(BANK_DIR)/rnc_bank_placed.def
BANK_SOURCES   = $(addprefix $(ROOT_DIR)/rtl/,rnc_pkg.sv rnc_clock_gate.sv rnc_sync.sv rnc_reset_sync.sv \
                   rnc_sram_tag.sv rnc_sram_data.sv) $(sort $(wildcard $(ROOT_DIR)/rtl/rnc_bank*.sv))
BANK_SDC       = $(ROOT_DIR)/constraints/func/rnc_bank.sdc
BANK_SDC_PARTS = $(ROOT_DIR)/constraints/common/rnc_bank.sdc
BANK_SHIFT_SDC = $(ROOT_DIR)/constraints/shift/rnc_bank.sdc

# ============================================================================
# Synthesis
# ============================================================================
BANK_SYNTH     = $(BANK_DIR)/synth
BANK_NETLIST   = $(BANK_SYNTH)/rnc_bank.v
BANK_SYNTH_ENV = SYNTH_TOP=rnc_bank SYNTH_OUT_DIR=$(BANK_SYNTH) \
                 SYNTH_FILES="$(BANK_SOURCES)" SYNTH_SDC=$(BANK_SDC) \
                 SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
                 SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" RNC_ROOT=$(ROOT_DIR) \
                 SYNTH_SDC_DIRS="$(ROOT_DIR)/constraints/common $(SIGNOFF_SDC_DIR)"

$(BANK_DIR)/stamps/synth: FORCE | platform
	@$(STAMP) $@ --text '$(BANK_SYNTH_ENV)' $(BANK_SOURCES) $(BANK_SDC) $(wildcard $(ROOT_DIR)/constraints/common/rnc_bank.sdc) $(TOOLS_DIR)/synth.tcl \
	  $(PLATFORM_DIR)/.inputs.sha256

$(BANK_NETLIST): $(BANK_DIR)/stamps/synth
	mkdir -p $(BANK_SYNTH)
	$(BANK_SYNTH_ENV) $(SYNTH_RUN) > $(BANK_SYNTH)/synth.log 2>&1 || (tail -30 $(BANK_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|^cells|^registers|^area|^worst|^total" $(BANK_SYNTH)/synth.log

$(BANK_SYNTH)/counts.txt: $(BANK_NETLIST)
	$(PYTHON) $(ROOT_DIR)/flow/common/cell_counts.py $< --max-slvt 0.32 > $@ || (cat $@; exit 1)
	cat $@

.PHONY: synth-rnc_bank
synth-rnc_bank: $(BANK_NETLIST) $(BANK_SYNTH)/counts.txt

# ============================================================================
# Layout stages
# ============================================================================
# Each stage is rerun when the content of its inputs changes. The stock
# flow's own date checks are bypassed through its do- targets. The flow leaves
# scan_en and test_mode free (RNC_SCAN_FREE), so that scan_en is buffered and
# the shift paths get hold repair.
BANK_CONFIG    = $(ROOT_DIR)/flow/rnc_bank/config.mk
BANK_PIN_EDGE ?= north
BANK_WORK      = $(BANK_DIR)/orfs
BANK_RESULTS   = $(BANK_WORK)/results/asap7/rnc_bank/base
BANK_REPORTS   = $(BANK_WORK)/reports/asap7/rnc_bank/base
BANK_LOGS      = $(BANK_WORK)/logs/asap7/rnc_bank/base
BANK_ORFS      = RNC_SCAN_FREE=1 RNC_ROOT=$(ROOT_DIR) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) FLOW_VARIANT=base \
                   PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
                   SYNTH_NETLIST_FILES=$(BANK_NETLIST) SDC_FILE=$(BANK_SDC) RNC_FLOW_SDC=$(BANK_SDC) \
                   DONT_USE_CELLS="$(PNR_DONT_USE_CELLS)" PIN_EDGE=$(BANK_PIN_EDGE) CTS_ARGS="$(PNR_CTS_ARGS)" \
                   $(PNR_ROUTE_ESTIMATE_VARS)
BANK_FLOORPLAN_INPUTS = $(BANK_CONFIG) $(ROOT_DIR)/flow/common/platform.mk $(ROOT_DIR)/flow/common/scan_swap.tcl \
                   $(addprefix $(ROOT_DIR)/flow/rnc_bank/,floorplan_size.tcl geometry.tcl macros.tcl pins.tcl \
                     post_floorplan.tcl tapcell.tcl pdn.tcl post_pdn.tcl)
BANK_PLACE_INPUTS = $(BANK_CONFIG) $(ROOT_DIR)/flow/common/scan_stitch.tcl $(ROOT_DIR)/flow/rnc_bank/post_global_place.tcl \
                    $(ROOT_DIR)/flow/rnc_bank/pre_resize.tcl
BANK_CTS_INPUTS   = $(BANK_CONFIG) $(addprefix $(ROOT_DIR)/flow/rnc_bank/,pre_cts.tcl post_cts.tcl)
BANK_ROUTE_OVERFLOW ?= 2
BANK_ROUTE_INPUTS = $(BANK_CONFIG) $(ROOT_DIR)/flow/common/overflow.py $(ROOT_DIR)/flow/rnc_bank/pre_global_route.tcl \
                    $(TOOLS_DIR)/route_estimate.tcl \
                    $(ROOT_DIR)/flow/rnc_bank/post_global_route.tcl
BANK_FINAL_INPUTS = $(BANK_CONFIG) $(ROOT_DIR)/flow/common/export_final.tcl $(ROOT_DIR)/flow/common/gds_pins.py
BANK_FINAL     = $(BANK_DIR)/final

$(BANK_DIR)/stamps/floorplan: FORCE $(BANK_NETLIST)
	@$(STAMP) $@ --text '$(BANK_ORFS)' $(BANK_NETLIST) $(BANK_SDC) $(BANK_SDC_PARTS) $(BANK_FLOORPLAN_INPUTS)

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_DIR)/stamps/floorplan
	rm -f $(BANK_RESULTS)/1_* $(BANK_RESULTS)/2_*
	$(BANK_ORFS) do-yosys do-1_synth do-floorplan

$(BANK_DIR)/stamps/place: FORCE $(BANK_RESULTS)/2_floorplan.odb
	@$(STAMP) $@ --text '$(BANK_ORFS)' $(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/2_floorplan.sdc $(BANK_PLACE_INPUTS)

$(BANK_RESULTS)/3_place.odb: $(BANK_DIR)/stamps/place
	rm -f $(BANK_RESULTS)/3_*
	$(BANK_ORFS) do-place

# Clock tree, from the placed database
$(BANK_DIR)/stamps/cts: FORCE $(BANK_RESULTS)/3_place.odb
	@$(STAMP) $@ --text '$(BANK_ORFS)' $(BANK_RESULTS)/3_place.odb $(BANK_CTS_INPUTS)

$(BANK_RESULTS)/4_cts.odb: $(BANK_DIR)/stamps/cts
	rm -f $(BANK_RESULTS)/4_*
	$(BANK_ORFS) do-cts
	cat $(BANK_REPORTS)/sram_clock.txt

# Routing, from the clock tree. Global routing must end with no more than
# BANK_ROUTE_OVERFLOW edges over, or detailed routing is not started. With
# the register gates of run G7 one M5 edge beside two neighbouring pins of
# the north edge (fill_node[139], rsp_node[140]) had one track for two nets
# (first try of run C14), which the detailed router settles among the
# pins' own tracks; sign-off's routing check judges the result.
$(BANK_DIR)/stamps/route: FORCE $(BANK_RESULTS)/4_cts.odb
	@$(STAMP) $@ --text '$(BANK_ORFS)' $(BANK_RESULTS)/4_cts.odb $(BANK_ROUTE_INPUTS)

$(BANK_RESULTS)/5_route.odb: $(BANK_DIR)/stamps/route
	rm -f $(BANK_RESULTS)/5_*
	$(BANK_ORFS) do-5_1_grt
	$(PYTHON) $(ROOT_DIR)/flow/common/overflow.py --allow $(BANK_ROUTE_OVERFLOW) $(BANK_LOGS)/5_1_grt.log
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Hold recovery on the routed partition (eco.tcl). The repair after global
# routing pads hold on the global route's estimate, and 722 of release run
# C11's 2,908 hold buffers could be taken out together and keep the hold
# margin on the routed wires (run record K6). The ECO reads the extracted
# wires at both corners with the functional constraints and scan_en free,
# takes out hold buffers while the margins of config.mk hold, routes their
# nets again and checks each removal on the routed wires. The slew aim of
# 224 ps keeps 30 % (SLEW_MARGIN) of the cells' limit of 320 ps in hand.
BANK_ECO_ODB   = $(BANK_RESULTS)/5_4_eco.odb
BANK_MARGIN    = $(shell sed -n 's/^export $(1) *= *//p' $(BANK_CONFIG))
BANK_LAYER_ENV = $(shell sed -n -E 's/^export (MIN_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER|MAX_ROUTING_LAYER) *= */\1=/p' $(BANK_CONFIG))
BANK_ECO_FILL  = $(foreach vt,$(VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
BANK_ECO_ENV   = RNC_SCAN_FREE=1 RNC_ROOT=$(ROOT_DIR) ECO_SDC=$(BANK_SDC) ECO_WIRING_TCL=$(ECO_WIRING_TCL) \
                 ECO_SETUP_MARGIN=$(call BANK_MARGIN,SETUP_SLACK_MARGIN) ECO_HOLD_MARGIN=$(call BANK_MARGIN,HOLD_SLACK_MARGIN) \
                 ECO_MAX_SLEW=224 ECO_HOLD_ROUNDS=8 $(BANK_LAYER_ENV) ECO_FILL_CELLS="$(BANK_ECO_FILL)" \
                 SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
                 DONT_USE_CELLS="$(PNR_DONT_USE_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR)
BANK_ECO_INPUTS = $(BANK_CONFIG) $(ROOT_DIR)/flow/rnc_bank/eco.tcl $(ROOT_DIR)/flow/common/eco_procs.tcl \
                  $(ROOT_DIR)/flow/common/hold_spef.tcl $(ECO_WIRING_TCL) $(BANK_SDC) $(BANK_SDC_PARTS)

$(BANK_DIR)/stamps/eco: FORCE $(BANK_RESULTS)/5_route.odb
	@$(STAMP) $@ --text '$(BANK_ECO_ENV)' $(BANK_RESULTS)/5_route.odb $(BANK_ECO_INPUTS)

$(BANK_ECO_ODB): $(BANK_DIR)/stamps/eco
	rm -f $(BANK_RESULTS)/5_4_* $(BANK_REPORTS)/eco.txt
	$(BANK_ECO_ENV) ECO_IN=$(BANK_RESULTS)/5_route.odb ECO_OUT=$@ ECO_REPORT=$(BANK_REPORTS)/eco.txt \
	  ECO_DRC_REPORT=$(BANK_REPORTS)/5_4_eco_drc.rpt \
	  $(PNR_RUN) $(ROOT_DIR)/flow/rnc_bank/eco.tcl > $(BANK_LOGS)/5_4_eco.log 2>&1 \
	  || (tail -30 $(BANK_LOGS)/5_4_eco.log; exit 1)
	cat $(BANK_REPORTS)/eco.txt

# The ECO must stop on a route marker that no reroute of a signal net can
# clear: a VSS bar across a VDD strap of the routed partition.
.PHONY: check-eco-selftest
check-eco-selftest: $(BANK_RESULTS)/5_route.odb
	DESIGN_ODB=$< OUT_ODB=$(BANK_DIR)/eco_short.odb $(PNR_RUN) $(ROOT_DIR)/flow/rnc_bank/eco_short.tcl \
	  > $(BANK_DIR)/eco_short.log 2>&1 || (tail -20 $(BANK_DIR)/eco_short.log; exit 1)
	@if $(BANK_ECO_ENV) ECO_HOLD_ROUNDS=0 ECO_IN=$(BANK_DIR)/eco_short.odb ECO_OUT=$(BANK_DIR)/eco_bad.odb \
	    ECO_REPORT=$(BANK_DIR)/eco_bad.txt ECO_DRC_REPORT=$(BANK_DIR)/eco_bad_drc.rpt \
	    $(PNR_RUN) $(ROOT_DIR)/flow/rnc_bank/eco.tcl > $(BANK_DIR)/eco_bad.log 2>&1; then \
	  echo "eco.tcl passed a routed partition with a supply short"; exit 1; \
	fi
	@grep "route markers and" $(BANK_DIR)/eco_bad.log
	@echo "eco.tcl stopped on the supply short, as it must"

# Final database, DEF, netlist, the flow's GDS and the SPEF of each corner.
# The stock fill step only copies the routed database on this platform, so
# the ECO's database takes its place.
$(BANK_DIR)/stamps/final: FORCE $(BANK_ECO_ODB)
	@$(STAMP) $@ --text '$(BANK_ORFS)' $(BANK_ECO_ODB) $(BANK_FINAL_INPUTS)

$(BANK_FINAL)/rnc_bank.def: $(BANK_DIR)/stamps/final
	rm -f $(BANK_RESULTS)/6_*
	$(BANK_ORFS) do-6_1_fill.sdc do-6_final.sdc
	cp $(BANK_ECO_ODB) $(BANK_RESULTS)/6_1_fill.odb
	$(BANK_ORFS) do-6_report elapsed do-gds
	mkdir -p $(BANK_FINAL)
	cp $(BANK_RESULTS)/6_final.v $(BANK_FINAL)/rnc_bank.v
	DESIGN_ODB=$(BANK_RESULTS)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) SPEF_CORNERS="slow typical fast" \
	  OUT_PREFIX=$(BANK_FINAL)/rnc_bank $(PNR_RUN) $(ROOT_DIR)/flow/common/export_final.tcl > $(BANK_FINAL)/export.log 2>&1 \
	  || (tail -20 $(BANK_FINAL)/export.log; exit 1)
	$(PYTHON) $(ROOT_DIR)/flow/common/gds_pins.py $(BANK_RESULTS)/6_final.gds $(BANK_FINAL)/rnc_bank.gds
	cp $(BANK_RESULTS)/6_final.def $@

.PHONY: floorplan-rnc_bank place-rnc_bank cts-rnc_bank route-rnc_bank eco-rnc_bank final-rnc_bank
floorplan-rnc_bank: $(BANK_RESULTS)/2_floorplan.odb
place-rnc_bank: $(BANK_PLACED_DEF)
cts-rnc_bank: $(BANK_DIR)/timing/cts_func.txt
route-rnc_bank: $(BANK_RESULTS)/5_route.odb
eco-rnc_bank: $(BANK_ECO_ODB)
final-rnc_bank: $(BANK_DIR)/timing/final_func.txt $(BANK_DIR)/timing/final_shift.txt

# ============================================================================
# Stage timing
# ============================================================================
# Slack at every corner and the clock tree's figures, with the constraints
# read as sign-off reads them: the tree built and the scan pins held. The
# tree stage is timed on placement estimates, the final stage on its SPEF.
BANK_TIMING_ENV = RNC_ROOT=$(ROOT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TIMING_CORNERS="slow typical fast" \
                  SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" TYPICAL_LIB_FILES="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)" \
                  FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)"
BANK_TIMING_INPUTS = $(ROOT_DIR)/flow/common/stage_timing.tcl $(BANK_SDC) $(BANK_SHIFT_SDC) \
                  $(ROOT_DIR)/constraints/common/rnc_bank.sdc

$(BANK_DIR)/timing/cts_%.txt: $(BANK_RESULTS)/4_cts.odb $(BANK_TIMING_INPUTS)
	mkdir -p $(dir $@)
	$(BANK_TIMING_ENV) TIMING_MODE=$* DESIGN_ODB=$< DESIGN_SDC=$(ROOT_DIR)/constraints/$*/rnc_bank.sdc \
	  OUT_PREFIX=$(basename $@) $(PNR_RUN) $(ROOT_DIR)/flow/common/stage_timing.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)
	sed -n '1,/^$$/p;/^corner/,/^$$/p' $@

$(BANK_DIR)/timing/final_%.txt: $(BANK_FINAL)/rnc_bank.def $(BANK_TIMING_INPUTS)
	mkdir -p $(dir $@)
	$(BANK_TIMING_ENV) TIMING_MODE=$* DESIGN_ODB=$(BANK_RESULTS)/6_final.odb DESIGN_SPEF=$(BANK_FINAL)/rnc_bank_slow.spef \
	  DESIGN_SDC=$(ROOT_DIR)/constraints/$*/rnc_bank.sdc \
	  OUT_PREFIX=$(basename $@) $(PNR_RUN) $(ROOT_DIR)/flow/common/stage_timing.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)
	sed -n '1,/^$$/p;/^corner/,/^$$/p' $@

# ============================================================================
# Hold buffers
# ============================================================================
# Each hold buffer of the final partition by the path that it delays, and
# the hold slack at its loads with it taken out, at the slow and fast
# corners with scan_en free as the flow's repair reads it.
BANK_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(BANK_CONFIG))
BANK_HOLD_ENV  = RNC_SCAN_FREE=1 RNC_ROOT=$(ROOT_DIR) SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
                 FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
                 DESIGN_ODB=$(BANK_RESULTS)/6_final.odb DESIGN_SDC=$(BANK_SDC) HOLD_MARGIN=$(BANK_HOLD_MARGIN)

.PHONY: hold-causes-rnc_bank check-hold-causes-selftest
hold-causes-rnc_bank: $(BANK_DIR)/timing/hold_causes.txt

$(BANK_DIR)/timing/hold_causes.txt: $(BANK_FINAL)/rnc_bank.def $(ROOT_DIR)/flow/common/hold_causes.tcl $(BANK_TIMING_INPUTS)
	mkdir -p $(dir $@)
	$(BANK_HOLD_ENV) DESIGN_SPEF=$(BANK_FINAL)/rnc_bank_fast.spef OUT_PREFIX=$(basename $@) \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/hold_causes.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)
	cat $@

# The report must stop without the SPEF, and on a SPEF that lacks the wires
# of its first net.
check-hold-causes-selftest: $(BANK_FINAL)/rnc_bank.def
	mkdir -p $(BANK_DIR)/timing
	awk '/^\*D_NET/ {net++} net == 1 && !done {if ($$1 == "*END") done = 1; next} {print}' \
	  $(BANK_FINAL)/rnc_bank_fast.spef > $(BANK_DIR)/timing/hold_causes_bad.spef
	@for spef in $(BANK_DIR)/timing/hold_causes_none.spef $(BANK_DIR)/timing/hold_causes_bad.spef; do \
	  if $(BANK_HOLD_ENV) DESIGN_SPEF=$$spef OUT_PREFIX=$(BANK_DIR)/timing/hold_causes_bad \
	    $(PNR_RUN) $(ROOT_DIR)/flow/common/hold_causes.tcl > $(BANK_DIR)/timing/hold_causes_bad.log 2>&1; then \
	    echo "hold_causes.tcl passed $$spef"; exit 1; \
	  fi; \
	  grep "no SPEF at\|parasitics incomplete" $(BANK_DIR)/timing/hold_causes_bad.log || exit 1; \
	done
	@echo "hold_causes.tcl stopped without the SPEF and on the SPEF that lacks a net, as it must"

# ============================================================================
# Clock trees
# ============================================================================
# Tree cells, stages to each sink group, clock gates, wire by layer, leaf
# fan-out and single loads of each level's final database, and the top's
# core_clk at the slow and fast corners on its SPEFs. The databases, SPEFs
# and partition views may come from another build (CLOCK_TREE_BANK_ODB,
# CLOCK_TREE_TOP_ODB, CLOCK_TREE_TOP_FINAL, CLOCK_TREE_BANK_VIEWS).
# CLOCK_TREE_POWER names the power_classes.txt of make power-classes, whose
# clock rows the top's report quotes. That needs a sign-off run, so it is
# optional, but a file named must be there. The partition read for
# link_clk, a corner without its SPEF and a missing power table must each
# stop the script.
CLOCK_TREE_DIR        ?= $(BUILD_DIR)/clock_trees
CLOCK_TREE_BANK_ODB   ?= $(BANK_RESULTS)/6_final.odb
CLOCK_TREE_TOP_ODB    ?= $(TOP_RESULTS)/6_final.odb
CLOCK_TREE_TOP_FINAL  ?= $(TOP_FINAL)
CLOCK_TREE_BANK_VIEWS ?= $(BANK_VIEWS)
CLOCK_TREE_POWER      ?=
CLOCK_TREE_RUN         = CLOCK_LIB_FILES="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)" \
                         $(PNR_RUN) $(ROOT_DIR)/flow/common/clock_tree_report.tcl
CLOCK_TREE_CORNER_RUN  = CORNER=$(1) CLOCK_LIB_FILES="$(2) $(CLOCK_TREE_BANK_VIEWS)/rnc_bank_$(1).lib" \
                         DESIGN_ODB=$(CLOCK_TREE_TOP_ODB) DESIGN_SDC=$(ROOT_DIR)/constraints/func/rnc.sdc \
                         CLOCK_PORTS=core_clk $(PNR_RUN) $(ROOT_DIR)/flow/common/clock_tree_report.tcl

.PHONY: clock-trees clock-trees-bad
clock-trees: clock-trees-bad
	DESIGN_ODB=$(CLOCK_TREE_BANK_ODB) CLOCK_PORTS=core_clk OUT_PREFIX=$(CLOCK_TREE_DIR)/rnc_bank \
	  $(CLOCK_TREE_RUN) > $(CLOCK_TREE_DIR)/rnc_bank.log 2>&1 || (tail -20 $(CLOCK_TREE_DIR)/rnc_bank.log; exit 1)
	DESIGN_ODB=$(CLOCK_TREE_TOP_ODB) CLOCK_PORTS="core_clk link_clk" OUT_PREFIX=$(CLOCK_TREE_DIR)/rnc \
	  CLOCK_POWER=$(CLOCK_TREE_POWER) \
	  $(CLOCK_TREE_RUN) > $(CLOCK_TREE_DIR)/rnc.log 2>&1 || (tail -20 $(CLOCK_TREE_DIR)/rnc.log; exit 1)
	DESIGN_SPEF=$(CLOCK_TREE_TOP_FINAL)/rnc_slow.spef OUT_PREFIX=$(CLOCK_TREE_DIR)/rnc_slow \
	  $(call CLOCK_TREE_CORNER_RUN,slow,$(SLOW_CELL_LIBS)) > $(CLOCK_TREE_DIR)/rnc_slow.log 2>&1 \
	  || (tail -20 $(CLOCK_TREE_DIR)/rnc_slow.log; exit 1)
	DESIGN_SPEF=$(CLOCK_TREE_TOP_FINAL)/rnc_fast.spef OUT_PREFIX=$(CLOCK_TREE_DIR)/rnc_fast \
	  $(call CLOCK_TREE_CORNER_RUN,fast,$(FAST_CELL_LIBS)) > $(CLOCK_TREE_DIR)/rnc_fast.log 2>&1 \
	  || (tail -20 $(CLOCK_TREE_DIR)/rnc_fast.log; exit 1)
	cat $(addprefix $(CLOCK_TREE_DIR)/,rnc_bank.txt rnc.txt rnc_slow.txt rnc_fast.txt)
	@test -n "$(CLOCK_TREE_POWER)" || echo "no power classes given (CLOCK_TREE_POWER): clock power not quoted"

clock-trees-bad:
	mkdir -p $(CLOCK_TREE_DIR)
	@if DESIGN_ODB=$(CLOCK_TREE_BANK_ODB) CLOCK_PORTS=link_clk OUT_PREFIX=$(CLOCK_TREE_DIR)/bad \
	    $(CLOCK_TREE_RUN) > $(CLOCK_TREE_DIR)/bad.log 2>&1; then \
	  echo "clock_tree_report.tcl passed a partition without link_clk"; exit 1; \
	fi
	@grep "no clock port link_clk" $(CLOCK_TREE_DIR)/bad.log
	@echo "clock_tree_report.tcl stopped on the partition's missing link_clk, as it must"
	@if DESIGN_SPEF=$(CLOCK_TREE_DIR)/bad_none.spef OUT_PREFIX=$(CLOCK_TREE_DIR)/bad_slow \
	    $(call CLOCK_TREE_CORNER_RUN,slow,$(SLOW_CELL_LIBS)) > $(CLOCK_TREE_DIR)/bad_slow.log 2>&1; then \
	  echo "clock_tree_report.tcl timed the slow corner without a SPEF"; exit 1; \
	fi
	@grep "no SPEF at $(CLOCK_TREE_DIR)/bad_none.spef" $(CLOCK_TREE_DIR)/bad_slow.log
	@echo "clock_tree_report.tcl stopped on the slow corner's missing SPEF, as it must"
	@if DESIGN_ODB=$(CLOCK_TREE_TOP_ODB) CLOCK_PORTS=core_clk OUT_PREFIX=$(CLOCK_TREE_DIR)/bad_power \
	    CLOCK_POWER=$(CLOCK_TREE_DIR)/bad_none/power_classes.txt \
	    $(CLOCK_TREE_RUN) > $(CLOCK_TREE_DIR)/bad_power.log 2>&1; then \
	  echo "clock_tree_report.tcl passed a missing power table"; exit 1; \
	fi
	@grep "no power classes at $(CLOCK_TREE_DIR)/bad_none/power_classes.txt" $(CLOCK_TREE_DIR)/bad_power.log
	@echo "clock_tree_report.tcl stopped on the missing power table, as it must"

# Insertion delay of core_clk at the top's port registers, slow corner, on
# the top's final SPEF, against the target of the specification, section
# 6.5: the lower of release 1.1's 477.7 ps and 110 % of the least insertion
# delay, the trunk's repeated wire and the port's driving cell (221.6 ps)
# plus the partition's own insertion delay. The check must stop on a limit
# of 1 ps first.
CLOCK_INSERTION_BOUND  = CLOCK_INSERTION_WIRE=221.6 CLOCK_INSERTION_CAP=477.7 \
                         CLOCK_PARTITION_TIMING=$(BANK_DIR)/timing/final_func.txt
CLOCK_INSERTION_RUN    = DESIGN_SPEF=$(CLOCK_TREE_TOP_FINAL)/rnc_slow.spef \
                         $(call CLOCK_TREE_CORNER_RUN,slow,$(SLOW_CELL_LIBS))

.PHONY: clock-insertion
clock-insertion:
	mkdir -p $(CLOCK_TREE_DIR)
	@if CLOCK_INSERTION_LIMIT=1 OUT_PREFIX=$(CLOCK_TREE_DIR)/insertion_bad $(CLOCK_INSERTION_RUN) \
	    > $(CLOCK_TREE_DIR)/insertion_bad.log 2>&1; then \
	  echo "clock_tree_report.tcl passed an insertion limit of 1 ps"; exit 1; \
	fi
	@grep "limit 1.0 ps: over" $(CLOCK_TREE_DIR)/insertion_bad.log
	@echo "clock_tree_report.tcl stopped on an insertion limit of 1 ps, as it must"
	$(CLOCK_INSERTION_BOUND) OUT_PREFIX=$(CLOCK_TREE_DIR)/insertion $(CLOCK_INSERTION_RUN) \
	  > $(CLOCK_TREE_DIR)/insertion.log 2>&1 || (tail -5 $(CLOCK_TREE_DIR)/insertion.log; exit 1)
	grep "insertion delay at the port registers" $(CLOCK_TREE_DIR)/insertion.txt

# ============================================================================
# Placed views and timing
# ============================================================================
# The placed DEF, netlist and database are the hand-off of this stage.
BANK_PLACED_ENV = RNC_SCAN_FREE=1 RNC_ROOT=$(ROOT_DIR) DESIGN_ODB=$(BANK_RESULTS)/3_place.odb DESIGN_SDC=$(BANK_SDC) \
                  SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
                  FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
                  PLATFORM_DIR=$(PLATFORM_DIR) OUT_PREFIX=$(BANK_DIR)/rnc_bank_placed

$(BANK_PLACED_DEF): $(BANK_RESULTS)/3_place.odb $(ROOT_DIR)/flow/common/export_placed.tcl
	$(BANK_PLACED_ENV) $(PNR_RUN) $(ROOT_DIR)/flow/common/export_placed.tcl > $(BANK_DIR)/export_placed.log 2>&1 \
	  || (tail -30 $(BANK_DIR)/export_placed.log; exit 1)
	cat $(BANK_DIR)/rnc_bank_placed.timing.txt | head -40

# ============================================================================
# Gates of the placed partition
# ============================================================================
.PHONY: ci-place-rnc_bank check-withdrawn-rnc_bank check-floorplan-rnc_bank
ci-place-rnc_bank: $(BANK_PLACED_DEF)
	$(BANK_PLACED_ENV) GATE_LAYOUT=1 $(PNR_RUN) $(ROOT_DIR)/flow/common/gates.tcl > $(BANK_DIR)/gates_func.log 2>&1 \
	  || (grep -A3 "GATE\|matches nothing\|Error" $(BANK_DIR)/gates_func.log | head -60; exit 1)
	grep "^GATE" $(BANK_DIR)/gates_func.log
	$(BANK_PLACED_ENV) DESIGN_SDC=$(BANK_SHIFT_SDC) OUT_PREFIX=$(BANK_DIR)/rnc_bank_placed_shift \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/gates.tcl > $(BANK_DIR)/gates_shift.log 2>&1 \
	  || (grep -A3 "GATE\|matches nothing\|Error" $(BANK_DIR)/gates_shift.log | head -60; exit 1)
	grep "^GATE" $(BANK_DIR)/gates_shift.log
	head -3 $(BANK_DIR)/rnc_bank_placed.timing.txt

# The gates must fail on constraints that match nothing, a stacked macro and
# a floating supply pin.
.PHONY: check-gates-selftest
check-gates-selftest: $(BANK_PLACED_DEF)
	@if $(BANK_PLACED_ENV) DESIGN_SDC="$(BANK_SDC) $(ROOT_DIR)/tests/cases/gates_bad.sdc" GATE_LAYOUT=1 \
	  GATE_BREAK=$(ROOT_DIR)/tests/cases/gates_bad.tcl OUT_PREFIX=$(BANK_DIR)/gates_bad \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/gates.tcl > $(BANK_DIR)/gates_bad.log 2>&1; then \
	  echo "gates.tcl passed a broken layout"; exit 1; \
	fi
	grep "^GATE\|matches nothing\|overlaps" $(BANK_DIR)/gates_bad.log
	@for gate in sdc_objects legal_placement legal_macros supply_pins; do \
	  grep -q "^GATE $$gate .*FAIL" $(BANK_DIR)/gates_bad.log || { echo "gate $$gate did not fail"; exit 1; }; \
	done
	@echo "gates.tcl failed on the broken layout, as it must"

# The tree step's search for the SRAM clock gates must find all twelve on the
# placed partition and stop on one SRAM clocked past its gate.
.PHONY: check-sram-gates-selftest
check-sram-gates-selftest: $(BANK_PLACED_DEF)
	@printf 'read_db $$::env(DESIGN_ODB)\nsource $$::env(PRE_CTS_TCL)\n' > $(BANK_DIR)/sram_gates_good.tcl
	DESIGN_ODB=$(BANK_RESULTS)/3_place.odb PRE_CTS_TCL=$(ROOT_DIR)/flow/rnc_bank/pre_cts.tcl \
	  $(PNR_RUN) $(BANK_DIR)/sram_gates_good.tcl > $(BANK_DIR)/sram_gates_good.log 2>&1 \
	  || { tail -20 $(BANK_DIR)/sram_gates_good.log; exit 1; }
	grep "12 SRAM clock gates set aside" $(BANK_DIR)/sram_gates_good.log
	@if DESIGN_ODB=$(BANK_RESULTS)/3_place.odb PRE_CTS_TCL=$(ROOT_DIR)/flow/rnc_bank/pre_cts.tcl \
	  $(PNR_RUN) $(ROOT_DIR)/tests/cases/sram_gate_bad.tcl > $(BANK_DIR)/sram_gates_bad.log 2>&1; then \
	  echo "pre_cts.tcl passed an SRAM clocked past its gate"; exit 1; \
	fi
	grep "is not clocked by a clock gate" $(BANK_DIR)/sram_gates_bad.log
	@echo "pre_cts.tcl stopped on the SRAM clocked past its gate, as it must"

check-withdrawn-rnc_bank: $(BANK_PLACED_DEF)
	$(PYTHON) $(ROOT_DIR)/flow/common/check_withdrawn.py $(BANK_NETLIST) $(BANK_DIR)/rnc_bank_placed.v $(BANK_PLACED_DEF)

.PHONY: check-withdrawn-final-rnc_bank
check-withdrawn-final-rnc_bank: $(BANK_FINAL)/rnc_bank.def
	$(PYTHON) $(ROOT_DIR)/flow/common/check_withdrawn.py $(BANK_FINAL)/rnc_bank.v $(BANK_FINAL)/rnc_bank.def \
	  $(BANK_FINAL)/rnc_bank.gds

check-floorplan-rnc_bank: $(BANK_PLACED_DEF)
	$(PYTHON) $(ROOT_DIR)/flow/common/check_floorplan.py $(BANK_FLOORPLAN_CHECK)

BANK_FLOORPLAN_CHECK = --def $(BANK_DIR)/rnc_bank_placed.def --config $(BANK_CONFIG) --pin-edge $(BANK_PIN_EDGE) \
                   --size $(BANK_REPORTS)/floorplan_size.txt --limits $(ROOT_DIR)/signoff/rnc_bank.limits.toml \
                   --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(MACRO_LEFS) \
                   $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(BANK_PLACED_DEF)
	$(PYTHON) $(ROOT_DIR)/tests/cases/floorplan_bad.py $< $(BANK_DIR)/floorplan_bad.def
	@if $(PYTHON) $(ROOT_DIR)/flow/common/check_floorplan.py $(subst $<,$(BANK_DIR)/floorplan_bad.def,$(BANK_FLOORPLAN_CHECK)); then \
	  echo "check_floorplan.py passed a broken floorplan"; exit 1; \
	else \
	  echo "check_floorplan.py failed on the broken floorplan, as it must"; \
	fi

# ============================================================================
# Congestion
# ============================================================================
.PHONY: congestion-rnc_bank
congestion-rnc_bank: $(BANK_DIR)/rnc_bank_placed.congestion.txt

$(BANK_DIR)/rnc_bank_placed.congestion.txt: $(BANK_PLACED_DEF) $(ROOT_DIR)/flow/common/congestion.tcl
	DESIGN_ODB=$(BANK_DIR)/rnc_bank_placed.odb OUT_PREFIX=$(BANK_DIR)/rnc_bank_placed PLATFORM_DIR=$(PLATFORM_DIR) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/congestion.tcl > $(BANK_DIR)/congestion.log 2>&1 \
	  || (tail -20 $(BANK_DIR)/congestion.log; exit 1)
	grep -A12 "Final congestion report" $(BANK_DIR)/congestion.log | tee $@

# The overflow check must fail on a route log whose last table shows
# overflow, made from the real log by writing a count into its total line.
.PHONY: check-overflow-selftest
check-overflow-selftest: $(BANK_RESULTS)/5_route.odb
	sed '/^Total /s/0 *\/ *0 *\/ *0 *$$/0 \/  0 \/  7/' $(BANK_LOGS)/5_1_grt.log > $(BANK_DIR)/overflow_bad.log
	@if $(PYTHON) $(ROOT_DIR)/flow/common/overflow.py $(BANK_DIR)/overflow_bad.log; then \
	  echo "overflow.py passed a global route with overflow"; exit 1; \
	else \
	  echo "overflow.py failed on a global route with overflow, as it must"; \
	fi

# ============================================================================
# Picture
# ============================================================================
.PHONY: picture-rnc_bank picture-final-rnc_bank
picture-rnc_bank: $(BANK_DIR)/rnc_bank_placed.png
picture-final-rnc_bank: $(BANK_DIR)/rnc_bank_final.png

$(BANK_DIR)/rnc_bank_placed.png: $(BANK_PLACED_DEF) $(ROOT_DIR)/flow/common/picture.tcl
$(BANK_DIR)/rnc_bank_final.png: $(BANK_FINAL)/rnc_bank.def $(ROOT_DIR)/flow/common/picture.tcl
$(BANK_DIR)/rnc_bank_placed.png $(BANK_DIR)/rnc_bank_final.png:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE_LEFS="$(MACRO_LEFS) $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  $(OPENROAD) -exit -no_init $(ROOT_DIR)/flow/common/picture.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)

# ============================================================================
# Views for the top
# ============================================================================
# The abstract and the timing model of each corner, each corner in a session
# of its own, from the constraints without port drivers. Scan is left free,
# so that the models keep the scan arcs for the top's shift mode.
BANK_VIEW_ENV  = RNC_NO_DRIVERS=1 RNC_SCAN_FREE=1 RNC_ROOT=$(ROOT_DIR) DESIGN_SDC=$(BANK_SDC) \
                 PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CELL=rnc_bank
BANK_VIEW_INPUTS = $(ROOT_DIR)/flow/common/write_views.tcl $(BANK_SDC) $(ROOT_DIR)/constraints/common/rnc_bank.sdc

# views of the routed partition, for sign-off of the top
BANK_VIEWS     = $(BANK_DIR)/views
BANK_ROUTED_VIEW_ENV = $(BANK_VIEW_ENV) DESIGN_ODB=$(BANK_RESULTS)/6_final.odb \
                 DESIGN_SPEF=$(BANK_FINAL)/rnc_bank_$$corner.spef VIEW_PREFIX=$(BANK_VIEWS)/rnc_bank

$(BANK_DIR)/stamps/views: FORCE $(BANK_FINAL)/rnc_bank.def
	@$(STAMP) $@ --text '$(BANK_ROUTED_VIEW_ENV)' $(BANK_FINAL)/rnc_bank.def $(BANK_FINAL)/rnc_bank_slow.spef \
	  $(BANK_VIEW_INPUTS)

$(BANK_VIEWS)/rnc_bank.lef: $(BANK_DIR)/stamps/views
	mkdir -p $(BANK_VIEWS)
	for corner in slow typical fast; do \
	  libraries="$(MACRO_LIBS)"; lef=0; \
	  case $$corner in \
	    slow) libraries="$(SLOW_CELL_LIBS) $$libraries"; lef=1;; \
	    typical) libraries="$(TYPICAL_CELL_LIBS) $$libraries";; \
	    fast) libraries="$(FAST_CELL_LIBS) $$libraries";; \
	  esac; \
	  $(BANK_ROUTED_VIEW_ENV) VIEW_CORNER=$$corner VIEW_LEF=$$lef VIEW_LIB_FILES="$$libraries" \
	    $(PNR_RUN) $(ROOT_DIR)/flow/common/write_views.tcl > $(BANK_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(BANK_VIEWS)/$$corner.log; exit 1; }; \
	done
	ls -l $(BANK_VIEWS)

.PHONY: views-rnc_bank
views-rnc_bank: $(BANK_VIEWS)/rnc_bank.lef

# views of the placed partition, with ideal clocks and estimated wires, for
# the top to start on before the partition is routed
BANK_PLACED_VIEWS = $(BANK_DIR)/views_placed
BANK_PLACED_VIEW_ENV = $(BANK_VIEW_ENV) DESIGN_ODB=$(BANK_DIR)/rnc_bank_placed.odb \
                 VIEW_PREFIX=$(BANK_PLACED_VIEWS)/rnc_bank

.PHONY: views-placed-rnc_bank
views-placed-rnc_bank: $(BANK_PLACED_VIEWS)/rnc_bank.lef

$(BANK_PLACED_VIEWS)/rnc_bank.lef: $(BANK_PLACED_DEF) $(BANK_VIEW_INPUTS)
	mkdir -p $(BANK_PLACED_VIEWS)
	$(BANK_PLACED_VIEW_ENV) VIEW_CORNER=slow VIEW_LEF=1 VIEW_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/write_views.tcl > $(BANK_PLACED_VIEWS)/slow.log 2>&1 \
	  || (tail -20 $(BANK_PLACED_VIEWS)/slow.log; exit 1)
	$(BANK_PLACED_VIEW_ENV) VIEW_CORNER=fast VIEW_LEF=0 VIEW_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/write_views.tcl > $(BANK_PLACED_VIEWS)/fast.log 2>&1 \
	  || (tail -20 $(BANK_PLACED_VIEWS)/fast.log; exit 1)

# ============================================================================
# Equivalence
# ============================================================================
# Scan is held off and the scan outputs, which the stitch takes over, are
# compared nowhere.
BANK_EQUIV_ENV = EQUIV_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" EQUIV_CLOCKS=core_clk EQUIV_RESET=core_rst_n=0 \
                 EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" \
                 EQUIV_IGNORED_CELLS="TAPCELL_ASAP7_75t_*"

.PHONY: equiv-rnc_bank equiv-synth-rnc_bank
equiv-rnc_bank: $(BANK_PLACED_DEF)
	$(BANK_EQUIV_ENV) $(EQUIV_RUN) rnc_bank $(BANK_DIR)/rnc_bank_placed.v $(BANK_DIR)/equiv_placed \
	  $(BANK_SYNTH)/stages $(BANK_SOURCES)

equiv-synth-rnc_bank: $(BANK_NETLIST)
	$(BANK_EQUIV_ENV) $(EQUIV_RUN) rnc_bank $(BANK_NETLIST) $(BANK_DIR)/equiv_synth $(BANK_SYNTH)/stages $(BANK_SOURCES)

# ============================================================================
# Top level
# ============================================================================
# The top's stages, its synthesis with the partition as a black box among
# them, are in flow/rnc/rnc.mk. Its cell counts and withdrawn-shape check are
# kept here beside the partition's.
ifndef RNC_FLOW_DIR
-include $(ROOT_DIR)/flow/rnc/rnc.mk
endif

.PHONY: synth-rnc check-withdrawn-rnc
synth-rnc: $(TOP_SYNTH_NETLIST) $(TOP_SYNTH)/counts.txt

$(TOP_SYNTH)/counts.txt: $(TOP_SYNTH_NETLIST)
	$(PYTHON) $(ROOT_DIR)/flow/common/cell_counts.py $< --max-slvt 0.32 > $@ || (cat $@; exit 1)
	cat $@

check-withdrawn-rnc: $(TOP_SYNTH_NETLIST)
	$(PYTHON) $(ROOT_DIR)/flow/common/check_withdrawn.py $(TOP_SYNTH_NETLIST)

.PHONY: check-withdrawn-final-rnc
check-withdrawn-final-rnc: $(TOP_FINAL)/rnc.def
	$(PYTHON) $(ROOT_DIR)/flow/common/check_withdrawn.py $(TOP_FINAL)/rnc.v $(TOP_FINAL)/rnc.def $(TOP_FINAL)/rnc.gds

# ============================================================================
# Hand-off views
# ============================================================================
# Chip integration takes from each level's final database its GDS, abstract,
# netlist, timing models and SPEF of the slow and fast corners, and the SDC
# of each mode, one file each under build/views/LEVEL. The partition hands
# off the abstract and models that the top is built with.
VIEWS_DIR      = $(BUILD_DIR)/views
VIEWS_WORK     = $(VIEWS_DIR)/work
BANK_HANDOFF   = $(VIEWS_DIR)/rnc_bank
TOP_HANDOFF    = $(VIEWS_DIR)/rnc
BANK_HANDOFF_FILES = $(addprefix $(BANK_HANDOFF)/rnc_bank,.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef \
                   _func.sdc _shift.sdc)
TOP_HANDOFF_FILES  = $(addprefix $(TOP_HANDOFF)/rnc,.gds .v .lef _slow.spef _fast.spef _func.sdc _shift.sdc \
                   _slow.lib _fast.lib)

# The partition's hand-off joins its views target, which make signoff runs.
views-rnc_bank: $(BANK_HANDOFF_FILES)

.PHONY: views-rnc
views-rnc: $(TOP_HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
$(addprefix $(BANK_HANDOFF)/rnc_bank,.gds .v _slow.spef _fast.spef): $(BANK_HANDOFF)/%: $(BANK_FINAL)/rnc_bank.def
	mkdir -p $(BANK_HANDOFF)
	cp $(BANK_FINAL)/$* $@

$(addprefix $(BANK_HANDOFF)/rnc_bank,.lef _slow.lib _fast.lib): $(BANK_HANDOFF)/%: $(BANK_VIEWS)/rnc_bank.lef
	mkdir -p $(BANK_HANDOFF)
	cp $(BANK_VIEWS)/$* $@

# Each mode's constraints as sign-off reads them, with drivers and the scan
# pins held, resolved on the slow corner's SPEF
BANK_SDC_VIEW_ENV = RNC_ROOT=$(ROOT_DIR) DESIGN_ODB=$(BANK_RESULTS)/6_final.odb \
                 DESIGN_SPEF=$(BANK_FINAL)/rnc_bank_slow.spef VIEW_LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"

$(VIEWS_WORK)/stamps/rnc_bank_sdc: FORCE $(BANK_FINAL)/rnc_bank.def
	@$(STAMP) $@ --text '$(BANK_SDC_VIEW_ENV)' $(BANK_FINAL)/rnc_bank.def $(BANK_FINAL)/rnc_bank_slow.spef \
	  $(BANK_SDC) $(BANK_SHIFT_SDC) $(ROOT_DIR)/constraints/common/rnc_bank.sdc $(ROOT_DIR)/flow/common/write_mode_sdc.tcl

$(BANK_HANDOFF)/rnc_bank_%.sdc: $(VIEWS_WORK)/stamps/rnc_bank_sdc
	mkdir -p $(BANK_HANDOFF)
	rm -f $@
	$(BANK_SDC_VIEW_ENV) DESIGN_SDC=$(ROOT_DIR)/constraints/$*/rnc_bank.sdc SDC_OUT=$@ \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/write_mode_sdc.tcl > $(VIEWS_WORK)/rnc_bank_$*_sdc.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/rnc_bank_$*_sdc.log; exit 1)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The GDS is the one with the partitions merged in.
$(addprefix $(TOP_HANDOFF)/rnc,.gds .v): $(TOP_HANDOFF)/%: $(TOP_FINAL)/rnc.def
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_FINAL)/$* $@

# The final stage goes on when extraction stops on a route's shorts, and
# then leaves no SPEF, or an older one, so only a SPEF written after the
# final database is taken.
$(TOP_HANDOFF)/rnc_%.spef: $(TOP_FINAL)/rnc.def
	@test $(TOP_FINAL)/rnc_$*.spef -nt $(TOP_RESULTS)/6_final.odb || { \
	  echo "no SPEF of the top's final database at the $* corner: extraction stopped, see $(TOP_FINAL)/export.log"; \
	  exit 1; }
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_FINAL)/rnc_$*.spef $@

# The abstract's obstructions are cut to the L, so the notch stays free.
$(VIEWS_WORK)/stamps/rnc_lef: FORCE $(TOP_FINAL)/rnc.def
	@$(STAMP) $@ $(TOP_FINAL)/rnc.def $(ROOT_DIR)/flow/common/write_abstract.tcl \
	  $(ROOT_DIR)/flow/common/abstract_outline.py

$(TOP_HANDOFF)/rnc.lef: $(VIEWS_WORK)/stamps/rnc_lef
	mkdir -p $(TOP_HANDOFF)
	DESIGN_ODB=$(TOP_RESULTS)/6_final.odb LEF_OUT=$(VIEWS_WORK)/rnc_box.lef \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/write_abstract.tcl > $(VIEWS_WORK)/rnc_lef.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/rnc_lef.log; exit 1)
	$(PYTHON) $(ROOT_DIR)/flow/common/abstract_outline.py --def $(TOP_FINAL)/rnc.def $(VIEWS_WORK)/rnc_box.lef $@

TOP_SDC_VIEW_ENV = RNC_ROOT=$(ROOT_DIR) DESIGN_ODB=$(TOP_RESULTS)/6_final.odb \
                 DESIGN_SPEF=$(TOP_HANDOFF)/rnc_slow.spef VIEW_LIB_FILES="$(SLOW_CELL_LIBS) $(BANK_SLOW_LIB)"

$(VIEWS_WORK)/stamps/rnc_sdc: FORCE $(TOP_HANDOFF)/rnc_slow.spef
	@$(STAMP) $@ --text '$(TOP_SDC_VIEW_ENV)' $(TOP_FINAL)/rnc.def $(TOP_HANDOFF)/rnc_slow.spef $(BANK_SLOW_LIB) \
	  $(TOP_SDC) $(ROOT_DIR)/constraints/shift/rnc.sdc $(TOP_SDC_PARTS) $(ROOT_DIR)/flow/common/write_mode_sdc.tcl

$(TOP_HANDOFF)/rnc_%.sdc: $(VIEWS_WORK)/stamps/rnc_sdc
	rm -f $@
	$(TOP_SDC_VIEW_ENV) DESIGN_SDC=$(ROOT_DIR)/constraints/$*/rnc.sdc SDC_OUT=$@ \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/write_mode_sdc.tcl > $(VIEWS_WORK)/rnc_$*_sdc.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/rnc_$*_sdc.log; exit 1)

# Timing models of the top, one corner a session, as the partition's are:
# functional constraints with the scan pins free and no driving cells. The
# top's constraints always name a driving cell, so those lines are taken
# out of the resolved copy.
TOP_MODEL_SDC  = $(VIEWS_WORK)/rnc_model.sdc
TOP_LIB_VIEW_ENV = RNC_ROOT=$(ROOT_DIR) DESIGN_ODB=$(TOP_RESULTS)/6_final.odb DESIGN_SDC=$(TOP_MODEL_SDC) \
                 PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CELL=rnc VIEW_PREFIX=$(TOP_HANDOFF)/rnc VIEW_LEF=0

$(VIEWS_WORK)/stamps/rnc_lib: FORCE $(TOP_HANDOFF)/rnc_slow.spef $(TOP_HANDOFF)/rnc_fast.spef
	@$(STAMP) $@ --text '$(TOP_SDC_VIEW_ENV) $(TOP_LIB_VIEW_ENV)' $(TOP_FINAL)/rnc.def $(TOP_HANDOFF)/rnc_slow.spef \
	  $(TOP_HANDOFF)/rnc_fast.spef $(BANK_SLOW_LIB) $(BANK_FAST_LIB) $(TOP_SDC) $(TOP_SDC_PARTS) \
	  $(ROOT_DIR)/flow/common/write_mode_sdc.tcl $(ROOT_DIR)/flow/common/write_views.tcl

$(TOP_HANDOFF)/rnc_slow.lib: $(VIEWS_WORK)/stamps/rnc_lib
	$(TOP_SDC_VIEW_ENV) RNC_SCAN_FREE=1 DESIGN_SDC=$(TOP_SDC) SDC_OUT=$(TOP_MODEL_SDC).drivers \
	  $(PNR_RUN) $(ROOT_DIR)/flow/common/write_mode_sdc.tcl > $(VIEWS_WORK)/rnc_model_sdc.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/rnc_model_sdc.log; exit 1)
	sed '/^set_driving_cell/d' $(TOP_MODEL_SDC).drivers > $(TOP_MODEL_SDC)
	for corner in slow fast; do \
	  case $$corner in \
	    slow) libraries="$(SLOW_CELL_LIBS) $(BANK_SLOW_LIB)";; \
	    fast) libraries="$(FAST_CELL_LIBS) $(BANK_FAST_LIB)";; \
	  esac; \
	  $(TOP_LIB_VIEW_ENV) VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libraries" DESIGN_SPEF=$(TOP_HANDOFF)/rnc_$$corner.spef \
	    $(PNR_RUN) $(ROOT_DIR)/flow/common/write_views.tcl > $(VIEWS_WORK)/rnc_$${corner}_lib.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/rnc_$${corner}_lib.log; exit 1; }; \
	done

$(TOP_HANDOFF)/rnc_fast.lib: $(TOP_HANDOFF)/rnc_slow.lib

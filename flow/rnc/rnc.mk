# ============================================================================
# rnc.mk : top-level flow stages as make targets
# ============================================================================

RNC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR     ?= $(abspath $(RNC_FLOW_DIR)/../..)
BUILD_DIR    ?= $(ROOT_DIR)/build
ifeq ($(origin SLOW_CELL_LIBS),undefined)
include $(ROOT_DIR)/flow/common/platform.mk
endif
ifeq ($(origin TOOLS_DIR),undefined)
include $(ROOT_DIR)/tools/tools.mk
endif

PYTHON          ?= python3
OPENROAD        ?= openroad
STAMP           ?= $(PYTHON) $(ROOT_DIR)/flow/common/stamp.py
SIGNOFF_SDC_DIR ?= /opt/signoff

# ============================================================================
# Sources and constraints
# ============================================================================
TOP_DIR        = $(BUILD_DIR)/rnc
TOP_SOURCES    = $(addprefix $(ROOT_DIR)/rtl/,rnc_pkg.sv rnc_clock_gate.sv rnc_sync.sv rnc_reset_sync.sv) \
                 $(filter-out $(addprefix $(ROOT_DIR)/rtl/,rnc_pkg.sv rnc_clock_gate.sv rnc_sync.sv \
                   rnc_reset_sync.sv rnc_sram_tag.sv rnc_sram_data.sv rnc_bank%), \
                   $(sort $(wildcard $(ROOT_DIR)/rtl/rnc*.sv)))
TOP_SDC        = $(ROOT_DIR)/constraints/func/rnc.sdc
TOP_SDC_PARTS  = $(ROOT_DIR)/constraints/common/rnc.sdc

# ============================================================================
# Partition views
# ============================================================================
# The partition's own abstract is used once its flow has written it. Until
# then a provisional one of the planned size, pin edge and port budgets
# stands in, so that the floorplan can be worked on.
BANK_VIEW_DIR ?= $(BUILD_DIR)/rnc_bank/views
ifneq ($(wildcard $(BANK_VIEW_DIR)/rnc_bank.lef),)
BANK_LEF       = $(BANK_VIEW_DIR)/rnc_bank.lef
BANK_SLOW_LIB  = $(BANK_VIEW_DIR)/rnc_bank_slow.lib
BANK_FAST_LIB  = $(BANK_VIEW_DIR)/rnc_bank_fast.lib
else
BANK_LEF       = $(TOP_DIR)/provisional/rnc_bank.lef
BANK_SLOW_LIB  = $(TOP_DIR)/provisional/rnc_bank_slow.lib
BANK_FAST_LIB  = $(TOP_DIR)/provisional/rnc_bank_fast.lib
endif

$(TOP_DIR)/provisional/rnc_bank.lef: $(RNC_FLOW_DIR)/provisional_bank.py $(RNC_FLOW_DIR)/config.mk \
    $(ROOT_DIR)/constraints/common/rnc_bank.sdc
	$(PYTHON) $< --config $(RNC_FLOW_DIR)/config.mk --sdc $(ROOT_DIR)/constraints/common/rnc_bank.sdc \
	  --out $(TOP_DIR)/provisional

$(TOP_DIR)/provisional/rnc_bank_slow.lib $(TOP_DIR)/provisional/rnc_bank_fast.lib \
    $(TOP_DIR)/provisional/rnc_bank_typical.lib: $(TOP_DIR)/provisional/rnc_bank.lef

# ============================================================================
# Wire plan
# ============================================================================
.PHONY: rnc-wire-plan rnc-wire-plan-bad
rnc-wire-plan: $(BANK_LEF)
	$(PYTHON) $(RNC_FLOW_DIR)/wire_plan.py --config $(RNC_FLOW_DIR)/config.mk --lef $(BANK_LEF) --check

# A south strip of 40 um cannot carry the four lanes with the south row's buses.
rnc-wire-plan-bad: $(BANK_LEF)
	@if $(PYTHON) $(RNC_FLOW_DIR)/wire_plan.py --config $(RNC_FLOW_DIR)/config.mk --lef $(BANK_LEF) --check \
	    --set RNC_SOUTH_STRIP=40 --set RNC_NORTH_STRIP=33.17 > /dev/null; then \
	  echo "wire_plan.py passed a south strip of 40 um"; exit 1; \
	else \
	  echo "wire_plan.py failed on a south strip of 40 um, as it must"; \
	fi

# ============================================================================
# Synthesis
# ============================================================================
# The partitions are black boxes here; the layout takes them from their views.
# The reset synchronizers need the flop with asynchronous clear, which has no
# scan twin; test_mode bypasses them and the chains leave them out.
TOP_SYNTH_DONT_USE = $(filter-out DFFASRHQN*_*,$(SYNTH_DONT_USE_CELLS))
TOP_PNR_DONT_USE   = $(filter-out DFFASRHQN*_*,$(PNR_DONT_USE_CELLS))
TOP_SYNTH      = $(TOP_DIR)/synth
TOP_SYNTH_NETLIST ?= $(TOP_SYNTH)/rnc.v
TOP_SYNTH_ENV  = SYNTH_TOP=rnc SYNTH_OUT_DIR=$(TOP_SYNTH) SYNTH_BLACKBOXES=rnc_bank \
                 SYNTH_FILES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_SDC) \
                 SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(BANK_SLOW_LIB)" \
                 SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" RNC_ROOT=$(ROOT_DIR) RNC_SCAN_FREE=1 \
                 SYNTH_SDC_DIRS="$(ROOT_DIR)/constraints/common $(SIGNOFF_SDC_DIR)"

$(TOP_SYNTH_NETLIST): $(TOP_SOURCES) $(TOP_SDC) $(TOP_SDC_PARTS) $(BANK_SLOW_LIB) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(TOP_SYNTH)
	$(TOP_SYNTH_ENV) $(SYNTH_RUN) > $(TOP_SYNTH)/synth.log 2>&1 || (tail -30 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|^cells|^registers|^area|^worst|^total" $(TOP_SYNTH)/synth.log || true

.PHONY: rnc-synth
rnc-synth: $(TOP_SYNTH_NETLIST)

# ============================================================================
# Layout stages
# ============================================================================
# The stock flow runs from the netlist above to global placement. Its own
# date checks are bypassed through its do- targets.
TOP_CONFIG     = $(RNC_FLOW_DIR)/config.mk
TOP_WORK       = $(TOP_DIR)/orfs
TOP_RESULTS    = $(TOP_WORK)/results/asap7/rnc/base
TOP_LOGS       = $(TOP_WORK)/logs/asap7/rnc/base
TOP_REPORTS    = $(TOP_WORK)/reports/asap7/rnc/base
TOP_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
                   PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
                   SYNTH_NETLIST_FILES=$(TOP_SYNTH_NETLIST) SDC_FILE=$(TOP_SDC) \
                   BANK_LEF=$(BANK_LEF) BANK_SLOW_LIB=$(BANK_SLOW_LIB) BANK_FAST_LIB=$(BANK_FAST_LIB) \
                   DONT_USE_CELLS="$(TOP_PNR_DONT_USE)" RNC_ROOT=$(ROOT_DIR) RNC_SCAN_FREE=1 \
                   RNC_FLOW_SDC=$(TOP_SDC) CTS_ARGS="$(PNR_CTS_ARGS)" BANK_GDS=$(BANK_GDS) \
                   RNC_SCAN_TCL=$(TOP_SCAN_TCL) RNC_PARTITION_TIMING=$(BANK_DIR)/timing/final_func.txt \
                   $(PNR_TOP_REPAIR_VARS)
TOP_FLOORPLAN_INPUTS = $(TOP_SYNTH_NETLIST) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_CONFIG) $(BANK_LEF) \
                   $(BANK_SLOW_LIB) $(BANK_FAST_LIB) $(addprefix $(RNC_FLOW_DIR)/,geometry.tcl outline.tcl \
                   pins.tcl partitions.tcl tapcell.tcl pdn.tcl reset_cells.tcl fastroute.tcl)

$(TOP_DIR)/stamps/floorplan: FORCE $(TOP_SYNTH_NETLIST) $(BANK_LEF)
	@$(STAMP) $@ --text '$(TOP_ORFS)' $(TOP_FLOORPLAN_INPUTS)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	rm -rf $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_*
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan

# Placement holds the walker hub and the lane segments in regions during
# global placement, and ends with the stock flow's design repair, a setup
# repair on estimated wires and legalization, so that its timing counts
# repeated wires.
$(TOP_DIR)/stamps/place: FORCE $(TOP_RESULTS)/2_floorplan.odb
	@$(STAMP) $@ --text '$(TOP_ORFS)' $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(addprefix $(RNC_FLOW_DIR)/,regions.tcl fill_taps.tcl \
	  regions_release.tcl wire_rc.tcl pre_resize.tcl row_crossings.tcl row_crossings_check.tcl fastroute.tcl repair_placed.tcl) \
	  $(TOOLS_DIR)/repair_settings.tcl

$(TOP_RESULTS)/3_place.odb: $(TOP_DIR)/stamps/place
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-place

# Clock tree, from the placed database. Scan is inserted ahead of the tree
# (pre_cts.tcl sources scan_insert.tcl), so that the swapped flops are on it
# and the placement stays as it was judged.
TOP_SCAN_TCL   ?= $(RNC_FLOW_DIR)/scan_insert.tcl
TOP_CTS_INPUTS  = $(TOP_CONFIG) $(TOP_SDC) $(TOP_SDC_PARTS) $(addprefix $(RNC_FLOW_DIR)/,pre_cts.tcl post_cts.tcl wire_rc.tcl row_crossings_check.tcl \
                  scan_swap.tcl scan_stitch.tcl repair_placed.tcl clock_trunk.tcl clock_balance.tcl geometry.tcl) $(ROOT_DIR)/flow/common/scan_swap.tcl $(TOP_SCAN_TCL)

$(TOP_DIR)/stamps/cts: FORCE $(TOP_RESULTS)/3_place.odb $(BANK_DIR)/timing/final_func.txt
	@$(STAMP) $@ --text '$(TOP_ORFS)' $(TOP_RESULTS)/3_place.odb $(TOP_CTS_INPUTS) $(BANK_DIR)/timing/final_func.txt

$(TOP_RESULTS)/4_cts.odb: $(TOP_DIR)/stamps/cts
	rm -f $(TOP_RESULTS)/4_*
	$(TOP_ORFS) do-cts
	cat $(TOP_REPORTS)/clock_trunk.txt $(TOP_REPORTS)/clock_balance.txt

# Routing, from the clock tree. The overflow of the global route is
# recorded and does not stop the stage (see config.mk). The detailed route
# stops with an error while nets stay open; post_detail_route.tcl has then
# written its wiring and the count of open nets, and the stage goes on.
$(TOP_DIR)/stamps/route: FORCE $(TOP_RESULTS)/4_cts.odb
	@$(STAMP) $@ --text '$(TOP_ORFS)' $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(RNC_FLOW_DIR)/post_detail_route.tcl $(RNC_FLOW_DIR)/fastroute.tcl $(RNC_FLOW_DIR)/post_global_route.tcl $(RNC_FLOW_DIR)/clock_balance.tcl $(BANK_DIR)/timing/final_func.txt $(RNC_FLOW_DIR)/row_crossings_check.tcl \
	  $(TOOLS_DIR)/route_estimate.tcl

$(TOP_RESULTS)/5_route.odb: $(TOP_DIR)/stamps/route
	rm -f $(TOP_RESULTS)/5_* $(TOP_REPORTS)/5_route_drc.rpt
	$(TOP_ORFS) do-5_1_grt
	$(PYTHON) $(ROOT_DIR)/flow/common/overflow.py $(TOP_LOGS)/5_1_grt.log > $(TOP_DIR)/route_overflow.txt 2>&1 \
	  || echo "global route ends with overflow, recorded in $(TOP_DIR)/route_overflow.txt"
	$(TOP_ORFS) do-5_2_route || test -f $(TOP_RESULTS)/5_2_route.odb
	cat $(TOP_REPORTS)/route_open_nets.txt
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist, the merged GDS and the SPEF of each corner
TOP_FINAL      = $(TOP_DIR)/final
BANK_GDS       = $(BUILD_DIR)/rnc_bank/final/rnc_bank.gds

$(TOP_DIR)/stamps/final: FORCE $(TOP_RESULTS)/5_route.odb
	@$(STAMP) $@ --text '$(TOP_ORFS) $(TOP_ECO_ENV)' $(TOP_RESULTS)/5_route.odb $(BANK_GDS) $(TOP_CONFIG) \
	  $(RNC_FLOW_DIR)/pre_final_report.tcl $(ROOT_DIR)/flow/common/export_final.tcl $(ROOT_DIR)/flow/common/gds_pins.py \
	  $(TOP_ECO_INPUTS)

# Timing ECO on the routed top (eco.tcl), between the stock flow's fill step,
# which copies the routed database, and its final report, which reads the
# result. It repairs with the functional constraints as sign-off reads them,
# so scan_en is held low. Its setup margin and slew aim cover the gap
# between the flow's extraction and sign-off's on the routed top, which
# puts a segment's whole coupling on its far node: over sign-off's 100
# worst endpoints of run C3 the flow read setup up to 24.0 ps faster (W17:
# +19.7 ps against -4.1 ps on bank 3's rsp_valid[0] to port 0's retry
# queue), and over its 100 worst slew pins up to 1.59 times lower
# (runs/Q_correlation.rst, make rnc-correlation). An aim of 200 ps left one
# net of trial D5 at 341 ps at sign-off against the limit of 320 ps, so
# the aim is 180 ps. It then takes back to LVT every SLVT cell whose setup
# and hold margins allow it (ECO_SLVT_SHARE=0 sets no share to stop at).
TOP_ECO_SDC    = $(ROOT_DIR)/constraints/func/rnc.sdc
TOP_ECO_FILL   = $(foreach vt,$(VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
# The ECO routes the nets of the hold buffers that it takes out with the
# flow's layers and capacity, read from the top's configuration.
TOP_LAYER_ENV  = $(shell sed -n -E 's/^export (MIN_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER|MAX_ROUTING_LAYER|RNC_PIN_ACCESS|RNC_CLIMB_VIAS) *= */\1=/p' $(TOP_CONFIG))
TOP_ECO_ENV    = ECO_SDC=$(TOP_ECO_SDC) ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) ECO_WIRING_TCL=$(ECO_WIRING_TCL) ECO_SETUP_MARGIN=35 ECO_HOLD_MARGIN=5 ECO_SLVT_SHARE=0 ECO_MAX_SLEW=180 \
                 ECO_RECOVER_SETUP=10000 RNC_FLOW_DIR=$(RNC_FLOW_DIR) $(TOP_LAYER_ENV) \
                 ECO_FILL_CELLS="$(TOP_ECO_FILL)" SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(BANK_SLOW_LIB)" \
                 FAST_LIB_FILES="$(FAST_CELL_LIBS) $(BANK_FAST_LIB)" DONT_USE_CELLS="$(TOP_PNR_DONT_USE)" \
                 PLATFORM_DIR=$(PLATFORM_DIR) RNC_ROOT=$(ROOT_DIR) $(PNR_TOP_REPAIR_VARS)
TOP_ECO_INPUTS = $(RNC_FLOW_DIR)/eco.tcl $(ROOT_DIR)/flow/common/eco_procs.tcl $(RNC_FLOW_DIR)/fastroute.tcl $(RNC_FLOW_DIR)/route_markers.py $(ECO_REPAIR_TCL) $(ECO_WIRING_TCL) $(TOOLS_DIR)/repair_settings.tcl $(TOP_ECO_SDC) $(TOP_SDC_PARTS)

# While the route leaves shorts, extraction in the final report stops after
# the database, DEF and netlist are written; the GDS is then merged all the
# same, and the missing SPEF is reported. Flat timing and sign-off fail on
# it in their turn. The first route's markers are only listed, since the
# ECO routes every net of a marker away from the notch again (run C10 had
# three wire-to-pin ties at the walker ports there); every marker of the
# final wiring must lie at the notch.
$(TOP_FINAL)/rnc.def: $(TOP_DIR)/stamps/final
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	mv $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_0_pre_eco.odb
	$(TOP_ECO_ENV) ECO_IN=$(TOP_RESULTS)/6_0_pre_eco.odb ECO_OUT=$(TOP_RESULTS)/6_1_fill.odb \
	  ECO_REPORT=$(TOP_REPORTS)/eco.txt ECO_DRC_REPORT=$(TOP_REPORTS)/6_eco_drc.rpt \
	  $(PNR_RUN) $(RNC_FLOW_DIR)/eco.tcl > $(TOP_LOGS)/6_0_eco.log 2>&1 \
	  || (tail -30 $(TOP_LOGS)/6_0_eco.log; exit 1)
	cat $(TOP_REPORTS)/eco.txt
	$(TOP_ORFS) do-6_report elapsed || test -f $(TOP_RESULTS)/6_final.def
	$(TOP_ORFS) do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/rnc.v
	DESIGN_ODB=$(TOP_RESULTS)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) SPEF_CORNERS="slow typical fast" \
	  OUT_PREFIX=$(TOP_FINAL)/rnc $(PNR_RUN) $(ROOT_DIR)/flow/common/export_final.tcl > $(TOP_FINAL)/export.log 2>&1 \
	  || (tail -3 $(TOP_FINAL)/export.log; echo "no SPEF of the top: extraction stopped, see $(TOP_FINAL)/export.log")
	$(PYTHON) $(ROOT_DIR)/flow/common/gds_pins.py $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/rnc.gds
	$(PYTHON) $(RNC_FLOW_DIR)/route_markers.py --list-only $(TOP_REPORTS)/5_route_drc.rpt $(TOP_RESULTS)/6_final.def \
	  > $(TOP_FINAL)/route_markers.txt || (cat $(TOP_FINAL)/route_markers.txt; exit 1)
	$(PYTHON) $(RNC_FLOW_DIR)/route_markers.py $(TOP_REPORTS)/6_eco_drc.rpt $(TOP_RESULTS)/6_final.def \
	  >> $(TOP_FINAL)/route_markers.txt || (cat $(TOP_FINAL)/route_markers.txt; exit 1)
	cat $(TOP_FINAL)/route_markers.txt
	cp $(TOP_RESULTS)/6_final.def $@

# The scan-shift check reads the routed top and its chain list.
TOP_SCAN_NETLIST = $(TOP_FINAL)/rnc.v
TOP_SCAN_CHAINS  = $(TOP_REPORTS)/scan_chains.txt
TOP_SCAN_DEPS    = $(TOP_FINAL)/rnc.def

# ============================================================================
# Timing correlation with sign-off
# ============================================================================
# The flow's timer, set up as the routed ECO's, reads the 100 worst setup
# endpoints and slew pins of the top's last sign-off run on the flow's own
# extraction. Its table sets the ECO's setup margin and slew aim. The
# sign-off side reads sign-off's parasitics in OpenSTA and must find
# sign-off's own worst slew.
TOP_CORRELATION  = $(TOP_DIR)/correlation
TOP_SIGNOFF      = $(BUILD_DIR)/signoff/rnc
TOP_CORRELATION_ENV = CORRELATION_OUT=$(TOP_CORRELATION) CORRELATION_SDC=$(TOP_ECO_SDC)

.PHONY: rnc-correlation rnc-correlation-bad
rnc-correlation: $(TOP_FINAL)/rnc.def
	mkdir -p $(TOP_CORRELATION)
	$(TOP_CORRELATION_ENV) CORRELATION_ROLE=signoff RNC_ROOT=$(ROOT_DIR) \
	  CORRELATION_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(BANK_LEF)" \
	  CORRELATION_LIBS="$(SLOW_CELL_LIBS) $(BANK_SLOW_LIB)" CORRELATION_DEF=$(TOP_FINAL)/rnc.def \
	  CORRELATION_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef CORRELATION_SLEW_COUNT=100 \
	  $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) $(RNC_FLOW_DIR)/correlation.tcl \
	  > $(TOP_CORRELATION)/signoff.log 2>&1 || (tail -5 $(TOP_CORRELATION)/signoff.log; exit 1)
	$(PYTHON) $(RNC_FLOW_DIR)/correlation.py select --timing-facts $(TOP_SIGNOFF)/timing/func/SS/sta.tsv \
	  --signoff-slew $(TOP_SIGNOFF)/timing/func/SS/max_slew.rpt --slews $(TOP_CORRELATION)/signoff_slews.rpt \
	  --out $(TOP_CORRELATION)
	$(TOP_CORRELATION_ENV) $(TOP_ECO_ENV) CORRELATION_ROLE=flow CORRELATION_ODB=$(TOP_RESULTS)/6_final.odb \
	  CORRELATION_SPEF=$(TOP_FINAL)/rnc_slow.spef CORRELATION_ENDPOINTS=$(TOP_CORRELATION)/endpoints.txt \
	  CORRELATION_PINS=$(TOP_CORRELATION)/pins.txt $(PNR_RUN) $(RNC_FLOW_DIR)/correlation.tcl \
	  > $(TOP_CORRELATION)/flow.log 2>&1 || (tail -5 $(TOP_CORRELATION)/flow.log; exit 1)
	$(PYTHON) $(RNC_FLOW_DIR)/correlation.py summary --flow $(TOP_CORRELATION)/flow.tsv --out $(TOP_CORRELATION)

# A slew report whose first row has lost its verdict must stop the choice.
rnc-correlation-bad:
	mkdir -p $(TOP_CORRELATION)/bad
	sed '5s/(MET)/MET/' $(TOP_CORRELATION)/signoff_slews.rpt > $(TOP_CORRELATION)/bad/signoff_slews.rpt
	@if $(PYTHON) $(RNC_FLOW_DIR)/correlation.py select --timing-facts $(TOP_SIGNOFF)/timing/func/SS/sta.tsv \
	    --signoff-slew $(TOP_SIGNOFF)/timing/func/SS/max_slew.rpt --slews $(TOP_CORRELATION)/bad/signoff_slews.rpt \
	    --out $(TOP_CORRELATION)/bad > /dev/null; then \
	  echo "correlation.py read a damaged slew report"; exit 1; \
	else \
	  echo "correlation.py stopped at a damaged slew report, as it must"; \
	fi

.PHONY: rnc-floorplan rnc-place rnc-cts rnc-route rnc-final
rnc-floorplan: $(TOP_RESULTS)/2_floorplan.odb
rnc-place: $(TOP_RESULTS)/3_place.odb
rnc-cts: $(TOP_RESULTS)/4_cts.odb
rnc-route: $(TOP_RESULTS)/5_route.odb
rnc-final: $(TOP_FINAL)/rnc.def

# ============================================================================
# Placed timing, trial global route and picture
# ============================================================================
TOP_PLACED     = $(TOP_DIR)/rnc_placed
TOP_CELL_LEFS  = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The trial route reads its layers and adjustments from the flow settings.
TOP_SETTING    = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG))
TOP_ROUTE_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER RNC_PIN_ACCESS RNC_CLIMB_VIAS
TOP_ROUTE_ENV  = RNC_FLOW_DIR=$(RNC_FLOW_DIR) DONT_USE_CELLS="$(TOP_PNR_DONT_USE)" $(foreach name,$(TOP_ROUTE_VARS),$(name)=$(call TOP_SETTING,$(name)))

$(TOP_PLACED).def: $(TOP_RESULTS)/3_place.odb $(addprefix $(RNC_FLOW_DIR)/,report_place.tcl fastroute.tcl \
    wire_rc.tcl row_crossings_check.tcl config.mk)
	SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(BANK_SLOW_LIB)" PLACED_ODB=$< TOP_SDC_FILE=$(TOP_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_PREFIX=$(TOP_PLACED) $(TOP_ROUTE_ENV) \
	  RNC_ROOT=$(ROOT_DIR) RNC_SCAN_FREE=1 \
	  $(PNR_RUN) $(RNC_FLOW_DIR)/report_place.tcl > $(TOP_PLACED).log 2>&1 || (tail -30 $(TOP_PLACED).log; exit 1)
	cat $(TOP_PLACED).summary.txt
	grep -E "GRT-0096|GRT-0097|GRT-0115|overflow" $(TOP_PLACED).log | tail -12 || true

$(TOP_PLACED).png: $(TOP_PLACED).def $(RNC_FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(BANK_LEF)" \
	  $(OPENROAD) -exit -no_init $(RNC_FLOW_DIR)/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/picture.log; exit 1)

.PHONY: rnc-report rnc-picture
rnc-report: $(TOP_PLACED).def
rnc-picture: $(TOP_PLACED).png

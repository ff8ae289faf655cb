# ============================================================================
# flat.mk : flat timing across the levels and the own target checks
# ============================================================================

FLAT_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR    ?= $(abspath $(FLAT_MK_DIR)/../..)
BUILD_DIR   ?= $(ROOT_DIR)/build
ifeq ($(origin SLOW_CELL_LIBS),undefined)
include $(ROOT_DIR)/flow/common/platform.mk
endif

PYTHON       ?= python3
OPENROAD     ?= openroad
STA          ?= sta
FLAT_THREADS ?= 4
FLAT_DIR      = $(BUILD_DIR)/flat

# Stops a recipe with the names of the inputs that do not exist yet
flat_need = @missing=0; for file in $(1); do \
  if [ ! -f $$file ]; then echo "FAIL  $$file is missing: $(2)"; missing=1; fi; done; exit $$missing

# ============================================================================
# Levels
# ============================================================================
FLAT_TOP           = rnc
FLAT_PARTITION     = rnc_bank
FLAT_PARTITIONS    = $(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank))
FLAT_CORNERS       = slow fast
FLAT_SESSIONS      = func_slow func_fast shift_slow shift_fast

FLAT_PART_FINAL    = $(BUILD_DIR)/rnc_bank/final
FLAT_PART_NETLIST  = $(FLAT_PART_FINAL)/rnc_bank.v
FLAT_PART_DEF      = $(FLAT_PART_FINAL)/rnc_bank.def
FLAT_PART_SPEF     = $(FLAT_PART_FINAL)/rnc_bank_$(1).spef
FLAT_PART_LEF      = $(BUILD_DIR)/rnc_bank/views/rnc_bank.lef
FLAT_PART_SDC      = $(ROOT_DIR)/constraints/common/rnc_bank.sdc
FLAT_PART_REPORT   = $(BUILD_DIR)/signoff/rnc_bank/report.json

# The routed top's files are used once they exist. Until then the placed
# DEF is read and its wires are estimated.
FLAT_TOP_FINAL    ?= $(BUILD_DIR)/rnc/final
FLAT_TOP_PLACED   ?= $(BUILD_DIR)/rnc/rnc_placed.def
FLAT_TOP_REPORT    = $(BUILD_DIR)/signoff/rnc/report.json
ifneq ($(wildcard $(FLAT_TOP_FINAL)/rnc.v),)
FLAT_STAGE         = routed
FLAT_TOP_NETLIST   = $(FLAT_TOP_FINAL)/rnc.v
FLAT_TOP_DEF       = $(FLAT_TOP_FINAL)/rnc.def
FLAT_TOP_SPEF      = $(FLAT_TOP_FINAL)/rnc_$(1).spef
else
FLAT_STAGE         = placed
FLAT_TOP_NETLIST   = $(FLAT_DIR)/top/rnc_placed.v
FLAT_TOP_DEF       = $(FLAT_TOP_PLACED)
FLAT_TOP_SPEF      = $(FLAT_DIR)/top/rnc_placed.spef
endif

FLAT_TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FLAT_CELL_LEFS     = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLAT_CORNER_LIBS   = $(if $(filter slow,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(MACRO_LIBS)

# ============================================================================
# Placed top: netlist and estimated wires
# ============================================================================
# The levels' own files are never prerequisites here, so that no target of
# this file starts another level's flow. The netlist is written again when
# the placed DEF, the abstract or the script is newer.
FLAT_TOP_INPUTS = $(FLAT_TOP_PLACED) $(FLAT_PART_LEF) $(FLAT_MK_DIR)/top_netlist.tcl

$(FLAT_DIR)/top/rnc_placed.v: flat-force
	$(call flat_need,$(FLAT_TOP_PLACED) $(FLAT_PART_LEF),the placed top and the partition's abstract come from their own flows)
	@if [ -f $@ ] && [ -f $(FLAT_DIR)/top/rnc_placed.spef ] && \
	  [ -z "$$(find $(FLAT_TOP_INPUTS) -newer $@)" ]; then echo "$@ is up to date"; exit 0; fi; \
	mkdir -p $(FLAT_DIR)/top; \
	echo "writing $@ from $(FLAT_TOP_PLACED)"; \
	FLAT_LEFS="$(FLAT_TECH_LEF) $(FLAT_CELL_LEFS) $(FLAT_PART_LEF)" FLAT_LIBS="$(SLOW_CELL_LIBS)" \
	  FLAT_TOP_DEF=$(FLAT_TOP_PLACED) FLAT_OUT_PREFIX=$(FLAT_DIR)/top/rnc_placed PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(FLAT_THREADS) $(FLAT_MK_DIR)/top_netlist.tcl \
	  > $(FLAT_DIR)/top/top_netlist.log 2>&1 || { tail -20 $(FLAT_DIR)/top/top_netlist.log; exit 1; }; \
	grep "^top netlist" $(FLAT_DIR)/top/top_netlist.log

.PHONY: flat-force
flat-force:

.PHONY: flat-top-netlist
flat-top-netlist: $(if $(filter placed,$(FLAT_STAGE)),$(FLAT_TOP_NETLIST))

# ============================================================================
# Flat timing
# ============================================================================
# One session for each mode and corner, run one after another on the given
# threads. A session that fails leaves no complete summary, which the
# summary then counts as a failure. Arguments: mode, corner, output prefix
# and, for the failure case, another partition SPEF. The top's netlist and
# SPEF are copied beside the output first, so that all sessions of a run
# read the same top while its flow goes on.
flat_copy_top = cp $(FLAT_TOP_NETLIST) $(1)/top.v && \
  $(foreach corner,$(FLAT_CORNERS),cp $(call FLAT_TOP_SPEF,$(corner)) $(1)/top_$(corner).spef &&) \
  sha256sum $(FLAT_TOP_DEF) $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) \
    $(foreach corner,$(FLAT_CORNERS),$(call FLAT_PART_SPEF,$(corner))) > $(1)/inputs.sha256

FLAT_PATH_COUNT ?= 5
FLAT_TIMING_DIR  = $(FLAT_DIR)/timing

# The port budgets are set for this mode, whose sessions write the top side
# of every partition port pin.
FLAT_BUDGET_MODE ?= func

flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_STAGE=$(FLAT_STAGE) FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
  FLAT_BUDGET_MODE=$(FLAT_BUDGET_MODE) \
  FLAT_LIBS="$(call FLAT_CORNER_LIBS,$(2))" FLAT_TOP=$(FLAT_TOP) FLAT_TOP_NETLIST=$(dir $(3))top.v \
  FLAT_TOP_SPEF=$(dir $(3))top_$(2).spef FLAT_PARTITION=$(FLAT_PARTITION) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
  FLAT_PARTITION_NETLIST=$(FLAT_PART_NETLIST) FLAT_PARTITION_SPEF=$(or $(4),$(call FLAT_PART_SPEF,$(2))) \
  FLAT_PARTITION_SDC=$(FLAT_PART_SDC) FLAT_SDC=$(ROOT_DIR)/constraints/$(1)/rnc.sdc \
  FLAT_CLOCK_PORTS="core_clk link_clk" RNC_ROOT=$(ROOT_DIR) FLAT_OUT_PREFIX=$(3) \
  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_MK_DIR)/flat_timing.tcl \
  > $(3).log 2>&1 || (grep -v "^Warning" $(3).log | tail -5; exit 1)

FLAT_TIMING_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) $(FLAT_PART_SDC) \
  $(foreach corner,$(FLAT_CORNERS),$(call FLAT_TOP_SPEF,$(corner)) $(call FLAT_PART_SPEF,$(corner)))

.PHONY: flat-timing
flat-timing:
	$(call flat_need,$(FLAT_TOP_DEF) $(FLAT_PART_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call FLAT_PART_SPEF,$(corner))),the \
	  partition's final files and the top's layout come from their own flows)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-top-netlist
	$(call flat_need,$(FLAT_TIMING_INPUTS),the top's routed netlist and the SPEF of each corner go together)
	mkdir -p $(FLAT_TIMING_DIR)
	rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_TIMING_DIR)/$(session).summary.txt $(FLAT_TIMING_DIR)/$(session).port_sides.txt)
	$(call flat_copy_top,$(FLAT_TIMING_DIR))
	-$(call flat_session,func,slow,$(FLAT_TIMING_DIR)/func_slow)
	-$(call flat_session,func,fast,$(FLAT_TIMING_DIR)/func_fast)
	-$(call flat_session,shift,slow,$(FLAT_TIMING_DIR)/shift_slow)
	-$(call flat_session,shift,fast,$(FLAT_TIMING_DIR)/shift_fast)
	$(PYTHON) $(FLAT_MK_DIR)/flat_summary.py --dir $(FLAT_TIMING_DIR) $(foreach session,$(FLAT_SESSIONS),--session $(session)) \
	  > $(FLAT_DIR)/flat_timing.txt; status=$$?; cat $(FLAT_DIR)/flat_timing.txt; exit $$status

# ============================================================================
# Port budgets
# ============================================================================
# Each group's budget is its longest top side at the slow corner plus a share
# of its flat slack. The fast corner is shown beside it, and the sign-off
# configuration's port entries must equal the constraints.
FLAT_BUDGET_SHARE ?= 0.5
FLAT_BUDGET_STEP  ?= 5
FLAT_SIDES         = $(FLAT_TIMING_DIR)/$(FLAT_BUDGET_MODE)_$(1).port_sides.txt
FLAT_SUMMARY       = $(FLAT_TIMING_DIR)/$(FLAT_BUDGET_MODE)_$(1).summary.txt
FLAT_PART_CONFIG   = $(ROOT_DIR)/signoff/$(FLAT_PARTITION).toml
FLAT_BUDGET_INPUTS = $(foreach corner,slow fast,$(call FLAT_SIDES,$(corner)) $(call FLAT_SUMMARY,$(corner)))

port_budgets = $(PYTHON) $(FLAT_MK_DIR)/port_budgets.py --share $(FLAT_BUDGET_SHARE) --step $(FLAT_BUDGET_STEP) \
  --sdc $(FLAT_PART_SDC) --summary $(call FLAT_SUMMARY,slow) --sides $(1) --config $(2) \
  --fast-sides $(call FLAT_SIDES,fast) --fast-summary $(call FLAT_SUMMARY,fast)

.PHONY: port-budgets
port-budgets:
	$(call flat_need,$(FLAT_BUDGET_INPUTS),flat timing writes them)
	$(call port_budgets,$(call FLAT_SIDES,slow),$(FLAT_PART_CONFIG)) > $(FLAT_DIR)/port_budgets.txt; \
	  status=$$?; cat $(FLAT_DIR)/port_budgets.txt; exit $$status

# ============================================================================
# Own target checks
# ============================================================================
FLAT_MAX_SLVT     ?= 0.32
FLAT_MAX_CHANNEL  ?= 12
FLAT_DROP_TOTAL   ?= 2.5

.PHONY: flat-vt flat-channels flat-layers flat-drop flat-checks
flat-vt:
	$(call flat_need,$(FLAT_PART_NETLIST) $(FLAT_TOP_DEF),the netlists come from each level's flow)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-top-netlist
	$(PYTHON) $(FLAT_MK_DIR)/vt_share.py --max-slvt $(FLAT_MAX_SLVT) \
	  --level $(FLAT_PARTITION) $(FLAT_PART_NETLIST) $(words $(FLAT_PARTITIONS)) --level $(FLAT_TOP) $(FLAT_TOP_NETLIST) 1

flat-channels:
	$(PYTHON) $(FLAT_MK_DIR)/channels.py $(FLAT_TOP_DEF) --lef $(FLAT_PART_LEF) --max-um $(FLAT_MAX_CHANNEL) \
	  --partitions $(words $(FLAT_PARTITIONS))

flat-layers:
	@status=0; \
	echo "partition, $(FLAT_PART_DEF)"; \
	$(PYTHON) $(FLAT_MK_DIR)/layers.py $(FLAT_PART_DEF) --tech-lef $(FLAT_TECH_LEF) \
	  --limits $(ROOT_DIR)/signoff/$(FLAT_PARTITION).limits.toml || status=1; \
	echo "top, $(FLAT_TOP_DEF)"; \
	$(PYTHON) $(FLAT_MK_DIR)/layers.py $(FLAT_TOP_DEF) --tech-lef $(FLAT_TECH_LEF) \
	  --limits $(ROOT_DIR)/signoff/$(FLAT_TOP).limits.toml || status=1; \
	exit $$status

flat-drop:
	$(PYTHON) $(FLAT_MK_DIR)/drop_share.py --total-pct $(FLAT_DROP_TOTAL) \
	  --level $(FLAT_PARTITION) $(FLAT_PART_REPORT) $(ROOT_DIR)/signoff/$(FLAT_PARTITION).limits.toml \
	  --level $(FLAT_TOP) $(FLAT_TOP_REPORT) $(ROOT_DIR)/signoff/$(FLAT_TOP).limits.toml

# Every check runs, and the target fails if one of them failed.
flat-checks:
	@status=0; for check in flat-vt flat-channels flat-layers flat-drop; do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status

# ============================================================================
# Failure cases
# ============================================================================
# Each check must fail on an input made bad on purpose from the real one.
FLAT_BAD = $(FLAT_DIR)/bad

flat_expect_fail = if $(1) > $(FLAT_BAD)/$(2).log 2>&1; then \
  echo "$(2): passed a bad input"; status=1; \
  elif grep -q '$(3)' $(FLAT_BAD)/$(2).log; then \
  echo "$(2): failed on a bad input, as it must: $$(grep -m1 '$(3)' $(FLAT_BAD)/$(2).log)"; \
  else echo "$(2): failed for another reason than the bad input"; tail -3 $(FLAT_BAD)/$(2).log; status=1; fi

.PHONY: flat-selftest
flat-selftest: flat-top-netlist
	$(call flat_need,$(FLAT_PART_NETLIST) $(FLAT_PART_DEF) $(FLAT_TOP_DEF) $(FLAT_PART_REPORT) $(call FLAT_PART_SPEF,slow),the \
	  failure cases are made from the real files)
	$(PYTHON) $(FLAT_MK_DIR)/make_bad.py --out $(FLAT_BAD) --partition-netlist $(FLAT_PART_NETLIST) \
	  --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PART_DEF) --partition-report $(FLAT_PART_REPORT) \
	  --partition-spef $(call FLAT_PART_SPEF,slow)
	$(call flat_copy_top,$(FLAT_BAD))
	@status=0; \
	$(call flat_expect_fail,$(PYTHON) $(FLAT_MK_DIR)/vt_share.py --max-slvt $(FLAT_MAX_SLVT) \
	  --level $(FLAT_PARTITION) $(FLAT_BAD)/slvt_partition.v $(words $(FLAT_PARTITIONS)) \
	  --level $(FLAT_TOP) $(FLAT_TOP_NETLIST) 1,vt_share,SLVT share .* is over); \
	$(call flat_expect_fail,$(PYTHON) $(FLAT_MK_DIR)/channels.py $(FLAT_BAD)/wide_channel.def \
	  --lef $(FLAT_PART_LEF) --max-um $(FLAT_MAX_CHANNEL) --partitions $(words $(FLAT_PARTITIONS)),channels,um wide. over); \
	$(call flat_expect_fail,$(PYTHON) $(FLAT_MK_DIR)/layers.py $(FLAT_BAD)/signal_on_m7.def \
	  --tech-lef $(FLAT_TECH_LEF) --limits $(ROOT_DIR)/signoff/$(FLAT_PARTITION).limits.toml,layers,on M7. above M6); \
	$(call flat_expect_fail,$(PYTHON) $(FLAT_MK_DIR)/drop_share.py --total-pct $(FLAT_DROP_TOTAL) \
	  --level $(FLAT_PARTITION) $(FLAT_BAD)/partition_drop.json $(ROOT_DIR)/signoff/$(FLAT_PARTITION).limits.toml \
	  --level $(FLAT_TOP) $(FLAT_BAD)/top_drop.json $(ROOT_DIR)/signoff/$(FLAT_TOP).limits.toml,drop_share,is over its); \
	$(call flat_expect_fail,$(call flat_session,func,slow,$(FLAT_BAD)/flat_timing_session,$(FLAT_BAD)/partition_slow.spef),flat_timing,parasitics incomplete); \
	exit $$status

# The budgets' failure cases are made from the tables of flat timing.
.PHONY: port-budgets-selftest
port-budgets-selftest:
	$(call flat_need,$(FLAT_BUDGET_INPUTS) $(FLAT_PART_CONFIG),the failure cases are made from the real files)
	$(PYTHON) $(FLAT_MK_DIR)/make_bad.py --out $(FLAT_BAD) --port-sides $(call FLAT_SIDES,slow) \
	  --signoff-config $(FLAT_PART_CONFIG)
	@status=0; \
	$(call flat_expect_fail,$(call port_budgets,$(FLAT_BAD)/sides_missing_group.txt,$(FLAT_PART_CONFIG)),port_budgets_group,no top side in the table); \
	$(call flat_expect_fail,$(call port_budgets,$(FLAT_BAD)/sides_untimed_pin.txt,$(FLAT_PART_CONFIG)),port_budgets_pin,has no timed path); \
	$(call flat_expect_fail,$(call port_budgets,$(FLAT_BAD)/sides_unparsed_line.txt,$(FLAT_PART_CONFIG)),port_budgets_line,cannot read the line); \
	$(call flat_expect_fail,$(call port_budgets,$(call FLAT_SIDES,slow),$(FLAT_BAD)/config_budget.toml),port_budgets_config,the constraints \[); \
	exit $$status

# ============================================================================
# Everything
# ============================================================================
.PHONY: flat
flat:
	@status=0; for target in flat-selftest flat-checks flat-timing port-budgets-selftest port-budgets; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

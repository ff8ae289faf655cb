# ============================================================================
# checks.mk : scan-shift and four-state reset simulations
# ============================================================================

CHECKS_MK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef FLOW_MK_DIR
include $(CHECKS_MK_ROOT)/flow/flow.mk
endif

SIM_EXE        ?= poppy
CHECKS_DIR      = $(BUILD_DIR)/checks
CHECKS_OWN      = $(ROOT_DIR)/tests/own
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 3600

# four states from an unknown start, cell models without delays
CHECKS_SIM     ?= $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) \
                  --build-threads $(CHECKS_THREADS) --seed 1 -f {files} --top {top}
CHECKS_RUN      = --simulator '$(CHECKS_SIM)' --timeout $(CHECKS_TIMEOUT) --models $(CHECKS_MODELS)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
CHECKS_MODELS      = $(CHECKS_DIR)/models/models.f
CHECKS_MODEL_EXTRA = $(CHECKS_OWN)/models/asap7_physical.v $(ROOT_DIR)/tb/models/ICGx1_ASAP7_75t_L.v \
                     $(ROOT_DIR)/tb/models/fakeram7_128x64.v $(ROOT_DIR)/tb/models/fakeram7_64x28.v

$(CHECKS_MODELS): $(CHECKS_OWN)/cell_models.py $(CHECKS_MODEL_EXTRA) | platform
	$(PYTHON) $(CHECKS_OWN)/cell_models.py --out $(CHECKS_DIR)/models/asap7_cells.v --list $@ \
	  $(foreach model,$(CHECKS_MODEL_EXTRA),--extra $(model)) $(SLOW_CELL_LIBS)

.PHONY: checks-models
checks-models: $(CHECKS_MODELS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The placed netlist until the routed one exists. The top's netlist and chain
# list are those of its stitched layout.
BANK_SCAN_NETLIST ?= $(BANK_DIR)/rnc_bank_placed.v
BANK_SCAN_CHAINS  ?= $(BANK_REPORTS)/scan_chains.txt
BANK_SCAN_DEPS    ?= $(BANK_PLACED_DEF)
TOP_SCAN_NETLIST  ?= $(TOP_DIR)/rnc_placed.v
TOP_SCAN_CHAINS   ?= $(TOP_REPORTS)/scan_chains.txt
TOP_SCAN_DEPS     ?=

.PHONY: scan-rnc_bank scan-rnc scan-selftest scan-selftest-rnc
scan-rnc_bank: $(CHECKS_MODELS) $(BANK_SCAN_DEPS)
	$(PYTHON) $(CHECKS_OWN)/scan_shift.py --top rnc_bank --netlist $(BANK_SCAN_NETLIST) \
	  --chains $(BANK_SCAN_CHAINS) $(CHECKS_RUN) --out $(CHECKS_DIR)/scan_rnc_bank

scan-rnc: $(CHECKS_MODELS) $(BANK_SCAN_DEPS) $(TOP_SCAN_DEPS)
	$(PYTHON) $(CHECKS_OWN)/scan_shift.py --top rnc --netlist $(TOP_SCAN_NETLIST) --netlist $(BANK_SCAN_NETLIST) \
	  --chains $(TOP_SCAN_CHAINS) --sub-chains rnc_bank=$(BANK_SCAN_CHAINS) $(CHECKS_RUN) --out $(CHECKS_DIR)/scan_rnc

# Chain 1 is cut in its middle: the trace must stop there, and chain 1 must
# miss its patterns while chain 0 still passes.
SCAN_SELFTEST = $(CHECKS_DIR)/scan_selftest

scan-selftest: $(CHECKS_MODELS) $(BANK_SCAN_DEPS)
	$(PYTHON) $(CHECKS_OWN)/break_netlist.py scan-cut --netlist $(BANK_SCAN_NETLIST) --chains $(BANK_SCAN_CHAINS) \
	  --chain 1 --out $(SCAN_SELFTEST)/rnc_bank_cut.v
	@if $(PYTHON) $(CHECKS_OWN)/scan_shift.py --top rnc_bank --netlist $(SCAN_SELFTEST)/rnc_bank_cut.v \
	    --chains $(BANK_SCAN_CHAINS) $(CHECKS_RUN) --out $(SCAN_SELFTEST) > $(SCAN_SELFTEST)/check.log 2>&1; then \
	  cat $(SCAN_SELFTEST)/check.log; echo "scan_shift.py passed a netlist with a cut chain"; exit 1; \
	fi
	@grep -E "^(FAIL|SCAN FAIL|SHIFT chain)" $(SCAN_SELFTEST)/check.log
	@grep -q "^FAIL chain 1 broken" $(SCAN_SELFTEST)/check.log && \
	  grep -q "^SHIFT chain 1 .* mismatches [1-9]" $(SCAN_SELFTEST)/check.log && \
	  grep -q "^SHIFT chain 0 .* mismatches 0" $(SCAN_SELFTEST)/check.log || \
	  { echo "scan_shift.py failed, but not on the cut chain alone"; exit 1; }
	@echo "scan_shift.py failed on the cut chain, as it must"

# Three faults on the first top chain through a lock-up latch: the latch
# taken out, the latch made transparent while its clock is high, and a
# synchronizer's first stage moved ahead of the latch, with the chain list
# in the new order. Each must fail on its own rule and on nothing else. The
# two latch faults must also lose a bit in the shift, where link_clk lags,
# and the moved first stage must still shift.
TOP_SCAN_SELFTEST = $(CHECKS_DIR)/scan_selftest_rnc

# fault, chain list of the run, expected fault line, fault lines, chains that miss
define top_scan_fault
	mkdir -p $(TOP_SCAN_SELFTEST)/$(1)
	$(PYTHON) $(CHECKS_OWN)/break_netlist.py $(1) --netlist $(TOP_SCAN_NETLIST) --partition-netlist $(BANK_SCAN_NETLIST) \
	  --top rnc --models $(CHECKS_MODELS) --chains $(TOP_SCAN_CHAINS) --out-chains $(TOP_SCAN_SELFTEST)/$(1)/scan_chains.txt \
	  --out $(TOP_SCAN_SELFTEST)/$(1)/rnc.v > $(TOP_SCAN_SELFTEST)/$(1)/fault.txt \
	  || { cat $(TOP_SCAN_SELFTEST)/$(1)/fault.txt; exit 1; }
	cat $(TOP_SCAN_SELFTEST)/$(1)/fault.txt
	@if $(PYTHON) $(CHECKS_OWN)/scan_shift.py --top rnc --netlist $(TOP_SCAN_SELFTEST)/$(1)/rnc.v \
	    --netlist $(BANK_SCAN_NETLIST) --chains $(2) --sub-chains rnc_bank=$(BANK_SCAN_CHAINS) $(CHECKS_RUN) \
	    --out $(TOP_SCAN_SELFTEST)/$(1) > $(TOP_SCAN_SELFTEST)/$(1)/check.log 2>&1; then \
	  cat $(TOP_SCAN_SELFTEST)/$(1)/check.log; echo "scan_shift.py passed the top with fault $(1)"; exit 1; \
	fi
	@grep -E "^(FAIL|SCAN FAIL|SHIFT chain .* mismatches [1-9])" $(TOP_SCAN_SELFTEST)/$(1)/check.log
	@log=$(TOP_SCAN_SELFTEST)/$(1)/check.log; \
	  chain=$$(sed -n 's/^faulty copy [^:]*: chain \([0-9]*\):.*/\1/p' $(TOP_SCAN_SELFTEST)/$(1)/fault.txt); \
	  test -n "$$chain" && grep -q "^FAIL chain $$chain: $(3)" $$log && \
	  test "$$(grep -c '^FAIL' $$log)" = "$(4)" && \
	  test "$$(grep -E -c '^SHIFT chain [0-9]+ .* mismatches [1-9]' $$log)" = "$(5)" && \
	  { test "$(5)" = 0 || grep -q "^SHIFT chain $$chain .* mismatches [1-9]" $$log; } || \
	  { echo "scan_shift.py failed, but not on fault $(1) alone"; exit 1; }
	@echo "scan_shift.py failed on fault $(1), as it must"
endef

scan-selftest-rnc: $(CHECKS_MODELS) $(BANK_SCAN_DEPS) $(TOP_SCAN_DEPS)
	$(call top_scan_fault,lockup-bypass,$(TOP_SCAN_CHAINS),.* with no lock-up latch,2,1)
	$(call top_scan_fault,lockup-phase,$(TOP_SCAN_CHAINS),lock-up latch .* is transparent,2,1)
	$(call top_scan_fault,first-stage-last,$(TOP_SCAN_SELFTEST)/first-stage-last/scan_chains.txt,synchronizer first stage .* ends a run at a lock-up latch,1,0)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# The top runs with the partition's synthesized netlist in every bank.
BANK_RESET_NETLIST ?= $(BANK_NETLIST)
TOP_RESET_NETLIST  ?= $(TOP_SYNTH_NETLIST)

.PHONY: reset-rnc_bank reset-rnc reset-selftest
reset-rnc_bank: $(CHECKS_MODELS) $(BANK_RESET_NETLIST)
	$(PYTHON) $(CHECKS_OWN)/reset_x.py --top rnc_bank --netlist $(BANK_RESET_NETLIST) $(CHECKS_RUN) \
	  --out $(CHECKS_DIR)/reset_rnc_bank

reset-rnc: $(CHECKS_MODELS) $(TOP_RESET_NETLIST) $(BANK_RESET_NETLIST)
	$(PYTHON) $(CHECKS_OWN)/reset_x.py --top rnc --netlist $(TOP_RESET_NETLIST) --netlist $(BANK_RESET_NETLIST) \
	  $(CHECKS_RUN) --out $(CHECKS_DIR)/reset_rnc

# The sweep flag's flop loses its reset input, so the flag must stay unknown
# after release.
RESET_SELFTEST = $(CHECKS_DIR)/reset_selftest

reset-selftest: $(CHECKS_MODELS) $(BANK_RESET_NETLIST)
	$(PYTHON) $(CHECKS_OWN)/break_netlist.py reset-tie --netlist $(BANK_RESET_NETLIST) --top rnc_bank \
	  --models $(CHECKS_MODELS) --reset core_rst_n --port status_sweeping --out $(RESET_SELFTEST)/rnc_bank_tied.v
	@if $(PYTHON) $(CHECKS_OWN)/reset_x.py --top rnc_bank --netlist $(RESET_SELFTEST)/rnc_bank_tied.v \
	    $(CHECKS_RUN) --out $(RESET_SELFTEST) > $(RESET_SELFTEST)/check.log 2>&1; then \
	  cat $(RESET_SELFTEST)/check.log; echo "reset_x.py passed a netlist with a reset tied off"; exit 1; \
	fi
	@grep -E "^(FAIL|RESET FAIL)|unknown in [1-9]" $(RESET_SELFTEST)/check.log
	@grep -q "^RESET status_sweeping .* unknown in [1-9]" $(RESET_SELFTEST)/check.log || \
	  { echo "reset_x.py failed, but not on the sweep flag"; exit 1; }
	@echo "reset_x.py failed on the tied-off reset, as it must"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
.PHONY: checks checks-rnc_bank checks-rnc checks-selftest
checks-rnc_bank: scan-rnc_bank reset-rnc_bank
checks-rnc: scan-rnc scan-selftest-rnc reset-rnc
checks-selftest: scan-selftest reset-selftest
checks: checks-selftest checks-rnc_bank checks-rnc

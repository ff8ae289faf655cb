# ============================================================================
# sim.mk : testbench builds and runs in Verilator and Poppy
# ============================================================================

SIM_BUILD    ?= build/tb
SIM_THREADS  ?= 2
SIM_PERIOD   ?= 1.111
SIM_SEED     ?= 1
SIM_POPPY    ?= poppy

# file order: package, RTL, memory and cell models, testbench
SIM_RTL      := rtl/rnc_pkg.sv $(filter-out rtl/rnc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS   := $(sort $(wildcard tb/models/*.v))
SIM_BENCH    := tb/rnc_tb_pkg.sv tb/rnc_tb_walker.sv tb/rnc_tb_home.sv tb/rnc_tb.sv
SIM_FILES    ?= $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_CASES    := $(wildcard tests/cases/*.hex)

# ----------------------------------------------------------------------------
# Runs, one plusargs entry each
# ----------------------------------------------------------------------------

SIM_RUNS ?= workload hits misses retries config reset_core reset_link reset_both stall

SIM_ARGS_workload   := +test=workload
SIM_ARGS_hits       := +test=hits
SIM_ARGS_misses     := +test=misses
SIM_ARGS_retries    := +test=retries
SIM_ARGS_config     := +test=config
SIM_ARGS_reset_core := +test=reset_core +verilator+rand+reset+2 +verilator+seed+21
SIM_ARGS_reset_link := +test=reset_link +verilator+rand+reset+2 +verilator+seed+22
SIM_ARGS_reset_both := +test=reset_both +verilator+rand+reset+2 +verilator+seed+23
SIM_ARGS_stall      := +test=stall

# One line a run: name, then its plusargs. The last line of a passing run
# is BENCH PASS; the figures are copied to the summary.
define sim_loop
	@rm -f $(1)/runs.txt; \
	$(foreach run,$(SIM_RUNS),echo '$(run) $(SIM_ARGS_$(run))' >> $(1)/runs.txt;) \
	failed=0; start=$$(date +%s.%N); \
	while read -r run args; do \
	  log=$(1)/$$run.log; t0=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(SIM_PERIOD) < /dev/null > $$log 2>&1; code=$$?; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v -E '^(FIGURE |- |\s*$$)' $$log | grep -v 'S i m u l a t i o n' | tail -1); \
	  verdict="BENCH FAIL"; \
	  if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q -E '^BENCH FAIL|%Error|%Fatal' $$log; then \
	    verdict="BENCH PASS"; else failed=1; fi; \
	  printf '%-12s %-10s %7.2f s  %s\n' $$run "$$verdict" $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -E '^FIGURE (hit_)' $$log | tr '\n' ' ')"; \
	done < $(1)/runs.txt; \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed
endef

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

.PHONY: bench-cases
bench-cases:
	python3 model/rnc_cases.py tests/cases

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

SIM_VERILATOR_DIR := $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/rnc_tb

$(SIM_VERILATOR_BIN): $(SIM_FILES)
	mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -O1 -j $(SIM_THREADS) \
	  --output-groups 2 --output-split-cfuncs 1000 \
	  --Mdir $(SIM_VERILATOR_DIR)/obj --top-module rnc_tb -o ../rnc_tb \
	  $(SIM_FILES) > $(SIM_VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

.PHONY: bench-verilator
bench-verilator: $(SIM_VERILATOR_BIN) $(SIM_CASES)
	$(call sim_loop,$(SIM_VERILATOR_DIR),./$(SIM_VERILATOR_BIN))

# ----------------------------------------------------------------------------
# Poppy, four-state from an unknown start
# ----------------------------------------------------------------------------

SIM_POPPY_DIR := $(SIM_BUILD)/poppy

$(SIM_POPPY_DIR)/files.f: $(SIM_FILES)
	mkdir -p $(SIM_POPPY_DIR)
	printf '%s\n' --timescale 1ns/1ps $(SIM_FILES) > $@

.PHONY: bench-poppy
bench-poppy: $(SIM_POPPY_DIR)/files.f $(SIM_CASES)
	$(call sim_loop,$(SIM_POPPY_DIR),$(SIM_POPPY) sim -f $(SIM_POPPY_DIR)/files.f --top rnc_tb --seed $(SIM_SEED))

# ----------------------------------------------------------------------------
# Both
# ----------------------------------------------------------------------------

.PHONY: bench
bench:
	@status=0; \
	echo "Verilator"; $(MAKE) --no-print-directory bench-verilator || status=1; \
	echo "Poppy"; $(MAKE) --no-print-directory bench-poppy || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sequence bench: directed reset, configuration and contention cases, both simulators
# ----------------------------------------------------------------------------

SEQ_CASES ?= stale_fill held_repeat config_router port_closure generation_restart round_robin
SEQ_BENCH := tb/rnc_sequence_tb.sv
SEQ_FILES := $(SIM_RTL) $(SIM_MODELS) $(SEQ_BENCH)
SEQ_DIR   := $(SIM_BUILD)/sequence
SEQ_BIN   := $(SEQ_DIR)/verilator/rnc_sequence_tb
SEQ_POPPY := $(SIM_POPPY) sim -f $(SEQ_DIR)/poppy/files.f --top rnc_sequence_tb --seed $(SIM_SEED)

$(SEQ_BIN): $(SEQ_FILES)
	mkdir -p $(SEQ_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -O1 -j $(SIM_THREADS) \
	  --output-groups 2 --output-split-cfuncs 1000 \
	  --Mdir $(SEQ_DIR)/verilator/obj --top-module rnc_sequence_tb -o ../rnc_sequence_tb \
	  $(SEQ_FILES) > $(SEQ_DIR)/verilator/build.log 2>&1 \
	  || { tail -40 $(SEQ_DIR)/verilator/build.log; exit 1; }

$(SEQ_DIR)/poppy/files.f: $(SEQ_FILES)
	mkdir -p $(SEQ_DIR)/poppy
	printf '%s\n' --timescale 1ns/1ps $(SEQ_FILES) > $@

# One line a case and simulator: the verdict, or the bench's BENCH FAIL
# line, then the case's figures.
.PHONY: bench-sequence
bench-sequence: $(SEQ_BIN) $(SEQ_DIR)/poppy/files.f
	@failed=0; \
	for sim in verilator poppy; do \
	  if [ $$sim = verilator ]; then run="./$(SEQ_BIN)"; else run="$(SEQ_POPPY)"; fi; \
	  for name in $(SEQ_CASES); do \
	    log=$(SEQ_DIR)/$$sim/$$name.log; t0=$$(date +%s.%N); \
	    $$run +case=$$name +period_ns=$(SIM_PERIOD) < /dev/null > $$log 2>&1; code=$$?; \
	    t1=$$(date +%s.%N); \
	    last=$$(grep -v -E '^(FIGURE |- |\s*$$)' $$log | grep -v 'S i m u l a t i o n' | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q -E '^BENCH FAIL|%Error|%Fatal' $$log; then \
	      verdict="BENCH PASS"; \
	    else \
	      failed=1; verdict=$$(grep -m1 '^BENCH FAIL' $$log || echo "BENCH FAIL: exit $$code, last line: $$last"); \
	    fi; \
	    printf '%-10s %-19s %6.2f s  %s %s\n' $$sim $$name $$(echo "$$t1 - $$t0" | bc) "$$verdict" \
	      "$$(grep -E '^FIGURE ' $$log | tr '\n' ' ')"; \
	  done; \
	done; \
	exit $$failed

# =============================================================================
# Makefile : build, test and sign-off targets of Klangor-RNC
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

# tool commands, flow stages and simulator runs
-include tools/tools.mk
-include flow/flow.mk
-include tools/sim.mk
-include tools/checks.mk
-include flow/flat/flat.mk

# -----------------------------------------------------------------------------
# help
# -----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make ci          landing checks (what CI runs)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make proofs      equivalence proofs of surviving mutants"
	@echo "make exception-proofs  formal proofs of the timing exceptions inside one clock"
	@echo "make bench       testbench runs in the simulators"
	@echo "make bench-sequence  directed reset, configuration and contention cases in the simulators"
	@echo "make signoff     both levels from a clean checkout to GDS, then sign-off"
	@echo "make views       hand-off views of both levels under build/views"

# -----------------------------------------------------------------------------
# protocol models
# -----------------------------------------------------------------------------
.PHONY: model
model:
	bash model/murphi/run_models.sh

# -----------------------------------------------------------------------------
# equivalence proofs of surviving mutants
# -----------------------------------------------------------------------------
.PHONY: proofs
proofs:
	python3 tests/proofs/run_proofs.py

# -----------------------------------------------------------------------------
# formal proofs of the timing exceptions inside one clock
# -----------------------------------------------------------------------------
.PHONY: exception-proofs
exception-proofs:
	python3 tests/exceptions/run_exceptions.py

# -----------------------------------------------------------------------------
# landing checks
# -----------------------------------------------------------------------------
.PHONY: ci ci-bench-rnc_bank ci-bench-rnc ci-bench-sequence ci-early-rnc_bank ci-early-rnc ci-mutants ci-coverage-rnc_bank \
        ci-coverage-rnc
ci:
	python3 tests/ci.py

ci-bench-rnc_bank:
	signoff run signoff/rnc_bank.toml --only lock,design,bench

ci-bench-rnc:
	signoff run signoff/rnc.toml --only lock,design,bench

ci-bench-sequence:
	$(MAKE) bench-sequence SEQ_CASES="stale_fill config_router port_closure held_repeat generation_restart round_robin"

ci-early-rnc_bank:
	signoff run signoff/rnc_bank.toml --early $(BANK_PLACED_DEF)

ci-early-rnc:
	signoff run signoff/rnc.toml --early $(TOP_SYNTH_NETLIST)

ci-mutants:
	signoff run signoff/rnc.toml --only mutants

# Coverage joins CI at the RTL freeze (specification, section 11).
ci-coverage-rnc_bank:
	signoff run signoff/rnc_bank.toml --only coverage --out build/signoff/coverage_rnc_bank

ci-coverage-rnc:
	signoff run signoff/rnc.toml --only coverage --out build/signoff/coverage_rnc

# -----------------------------------------------------------------------------
# sign-off of both levels from a clean checkout
# -----------------------------------------------------------------------------
# The partition is built and signed off first, because the top reads its
# views and the top's levels check reads its whole run. The top's own checks
# run even when its sign-off fails; the target then fails, and its failures
# are the next work. The hand-off views of each level are written with it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs of both levels.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-rnc_bank signoff-rnc
signoff: signoff-rnc_bank signoff-rnc

signoff-rnc_bank:
	$(MAKE) final-rnc_bank views-rnc_bank check-withdrawn-final-rnc_bank
	signoff run signoff/rnc_bank.toml $(SIGNOFF_FLAGS)
	$(MAKE) checks-selftest checks-rnc_bank

signoff-rnc:
	$(MAKE) rnc-final check-withdrawn-final-rnc
	status=0; signoff run signoff/rnc.toml $(SIGNOFF_FLAGS) || status=1; $(MAKE) views-rnc || status=1; \
	$(MAKE) checks-rnc || status=1; $(MAKE) check-outline-rnc || status=1; $(MAKE) flat || status=1; \
	$(MAKE) clock-insertion || status=1; exit $$status

# -----------------------------------------------------------------------------
# hand-off views for chip integration
# -----------------------------------------------------------------------------
.PHONY: views
views: views-rnc_bank views-rnc

# -----------------------------------------------------------------------------
# small layout pictures for the documents
# -----------------------------------------------------------------------------
# Written from the partition's final DEF and the top's placed and final DEF, at a
# resolution that keeps each picture small enough to commit. make signoff does
# not keep the top's placed DEF, so that picture is drawn only where it lies.
.PHONY: doc-pictures
doc-pictures:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.2 PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE_DEF=$(BANK_FINAL)/rnc_bank.def PICTURE_PNG=doc/images/rnc_bank_final.png \
	  PICTURE_LEFS="$(MACRO_LEFS) $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl > $(BUILD)/doc_picture_bank.log 2>&1
	if [ -f $(TOP_PLACED).def ]; then \
	  QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.25 PLATFORM_DIR=$(PLATFORM_DIR) \
	    PICTURE_DEF=$(TOP_PLACED).def PICTURE_PNG=doc/images/rnc_placed.png \
	    PICTURE_LEFS="$(TOP_CELL_LEFS) $(BANK_LEF)" \
	    $(OPENROAD) -exit -no_init flow/common/picture.tcl > $(BUILD)/doc_picture_top.log 2>&1; \
	else \
	  echo "no placed top DEF in this build ($(TOP_PLACED).def): doc/images/rnc_placed.png is left as it is"; \
	fi
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.5 PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE_DEF=$(TOP_FINAL)/rnc.def PICTURE_PNG=doc/images/rnc_final.png \
	  PICTURE_LEFS="$(TOP_CELL_LEFS) $(BANK_LEF)" \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl > $(BUILD)/doc_picture_top_final.log 2>&1

# -----------------------------------------------------------------------------
# power by class, clock power and clock gating of a sign-off run
# -----------------------------------------------------------------------------
# POWER_RUN holds signoff/rnc_bank and signoff/rnc. The timer is OpenROAD's,
# as in sign-off's power run, so that every instance's power matches
# power/instances.tsv; the router's timer lacks the pin activity commands
# that the run's activity file calls. The truncated table runs first.
POWER_RUN     ?= $(BUILD_DIR)
POWER_CLASSES ?= $(BUILD_DIR)/power_classes
POWER_TIMER    = $(OPENROAD) -no_splash -no_init -threads 1 -exit
POWER_BAD      = $(POWER_CLASSES)/bad/signoff/rnc_bank

.PHONY: power-classes power-classes-bad
power-classes: power-classes-bad
	$(PYTHON) flow/common/power_classes.py --run $(POWER_RUN) --timer "$(POWER_TIMER)" --out $(POWER_CLASSES)

# The partition's instances.tsv loses its last 20 bytes.
power-classes-bad:
	rm -rf $(POWER_CLASSES)/bad
	mkdir -p $(POWER_BAD)/power
	ln -s $(abspath $(POWER_RUN))/signoff/rnc_bank/report.json $(POWER_BAD)/report.json
	ln -s $(abspath $(POWER_RUN))/signoff/rnc_bank/power/power.tcl $(POWER_BAD)/power/power.tcl
	ln -s $(abspath $(POWER_RUN))/signoff/rnc_bank/power/ports.sdc $(POWER_BAD)/power/ports.sdc
	head -c -20 $(POWER_RUN)/signoff/rnc_bank/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@if $(PYTHON) flow/common/power_classes.py --run $(POWER_CLASSES)/bad --top '' --timer "$(POWER_TIMER)" \
	    --out $(POWER_CLASSES)/bad/out > $(POWER_CLASSES)/bad/check.log 2>&1; then \
	  echo "power_classes.py read a truncated instances.tsv"; exit 1; \
	fi
	@grep "^POWER CLASSES FAIL" $(POWER_CLASSES)/bad/check.log
	@grep -q "^POWER CLASSES FAIL: .*instances.tsv does not end with a complete line" $(POWER_CLASSES)/bad/check.log || \
	  { echo "power_classes.py failed, but not on the truncated table"; exit 1; }
	@echo "power_classes.py stopped at the truncated instances.tsv, as it must"

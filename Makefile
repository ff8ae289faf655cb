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

# -----------------------------------------------------------------------------
# help
# -----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make ci          landing checks (what CI runs)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make bench       testbench runs in the simulators"
	@echo "make signoff     both levels from a clean checkout to GDS, then sign-off"

# -----------------------------------------------------------------------------
# protocol models
# -----------------------------------------------------------------------------
.PHONY: model
model:
	bash model/murphi/run_models.sh

# -----------------------------------------------------------------------------
# landing checks
# -----------------------------------------------------------------------------
.PHONY: ci ci-bench-rnc_bank ci-bench-rnc ci-early-rnc_bank ci-early-rnc ci-mutants
ci:
	python3 tests/ci.py

ci-bench-rnc_bank:
	signoff run signoff/rnc_bank.toml --only lock,design,bench

ci-bench-rnc:
	signoff run signoff/rnc.toml --only lock,design,bench

ci-early-rnc_bank:
	signoff run signoff/rnc_bank.toml --early $(BANK_PLACED_DEF)

ci-early-rnc:
	signoff run signoff/rnc.toml --early $(TOP_SYNTH_NETLIST)

ci-mutants:
	signoff run signoff/rnc.toml --only mutants

# -----------------------------------------------------------------------------
# sign-off of both levels from a clean checkout
# -----------------------------------------------------------------------------
# The partition is built and signed off first, because the top reads its
# views and the top's levels check reads its whole run. A failing step stops
# the target; its failures are the next work.
.PHONY: signoff signoff-rnc_bank signoff-rnc
signoff: signoff-rnc_bank signoff-rnc

signoff-rnc_bank:
	$(MAKE) final-rnc_bank views-rnc_bank check-withdrawn-final-rnc_bank
	signoff run signoff/rnc_bank.toml
	$(MAKE) checks-selftest checks-rnc_bank

signoff-rnc:
	$(MAKE) rnc-final
	signoff run signoff/rnc.toml
	$(MAKE) checks-rnc

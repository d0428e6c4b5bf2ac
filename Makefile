# Bosten-WFM build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF ?= signoff

.PHONY: help lint model bench proofs early ci signoff signoff-chan signoff-top checks ci-function-top ci-function-chan ci-early-chan ci-early-top

help:
	@echo "make lint     lint the RTL with Verilator"
	@echo "make model    run the Murphi protocol models (outside CI)"
	@echo "make bench    signoff lock, design and bench on the top level"
	@echo "make proofs   formal runs behind the mutant survivors (outside CI)"
	@echo "make early    signoff --early on both levels"
	@echo "make ci       everything that CI runs"
	@echo "make signoff  rebuild both levels and run the full sign-off"
	@echo "make handoff  write both levels' hand-off views under BUILD/handoff"

# lint
lint:
	bash scripts/lint.sh

# protocol models
model:
	bash model/run_models.sh

# function checks
bench:
	$(SIGNOFF) run signoff/bosten_wfm.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# formal runs behind the mutant survivors
proofs:
	bash scripts/mutant_proofs.sh $(abspath $(BUILD))/proofs

# CI
CHAN_GP_ODB := $(BUILD)/flow/wfm_channel/results/asap7/wfm_channel/base/3_3_place_gp.odb
TOP_SYNTH_V := $(BUILD)/flow/bosten_wfm/results/asap7/bosten_wfm/base/1_2_yosys.v

ci:
	bash scripts/ci_steps.sh

ci-function-top:
	$(SIGNOFF) run signoff/bosten_wfm.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci-function-top

ci-function-chan:
	$(SIGNOFF) run signoff/wfm_channel.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci-function-chan

ci-early-chan:
	$(SIGNOFF) run signoff/wfm_channel.toml --early $(CHAN_GP_ODB) -j 4 --out $(BUILD)/signoff/ci-early-chan

ci-early-top:
	$(SIGNOFF) run signoff/bosten_wfm.toml --early $(TOP_SYNTH_V) -j 4 --out $(BUILD)/signoff/ci-early-top

# early checks of both placed levels
early: ci-early-chan ci-early-top

# Full sign-off
# Both levels are built to GDS, the command runs on each in every mode, and
# the project's own checks follow. A failing level does not stop the rest, and
# the target fails at the end if anything failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-chan || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# The project's own checks on the routed levels
checks:
	@status=0; \
	$(MAKE) --no-print-directory -k sim-checks || status=1; \
	$(MAKE) --no-print-directory -k sta-checks || status=1; \
	$(MAKE) --no-print-directory -k layout-checks || status=1; \
	exit $$status

signoff-chan: chan-final
	$(SIGNOFF) run signoff/wfm_channel.toml -D results=$(CHAN_RESULTS) -j 8 --record --out $(BUILD)/signoff/wfm_channel

signoff-top: top-final
	$(SIGNOFF) run signoff/bosten_wfm.toml -D top=$(TOP_RESULTS) -D chan=$(CHAN_RESULTS) -j 8 --record --out $(BUILD)/signoff/bosten_wfm

-include flow/flow.mk
-include scripts/sim_checks.mk
-include scripts/sta_checks.mk
-include scripts/layout_checks.mk
-include flow/handoff.mk

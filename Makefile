# Bosten-WFM build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF ?= signoff

.PHONY: help lint model bench early ci signoff

help:
	@echo "make lint     lint the RTL with Verilator"
	@echo "make model    run the Murphi protocol models (outside CI)"
	@echo "make bench    signoff lock, design and bench on the top level"
	@echo "make early    signoff --early on both levels"
	@echo "make ci       everything that CI runs"
	@echo "make signoff  rebuild both levels and run the full sign-off"

# lint
lint:
	bash scripts/lint.sh

# protocol models
model:
	bash model/run_models.sh

# function checks
bench:
	$(SIGNOFF) run signoff/bosten_wfm.toml --only lock,design,bench --out $(BUILD)/signoff/bench

-include flow/flow.mk

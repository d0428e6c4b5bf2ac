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
RTL_FILES := rtl/wfm_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/models/*.sv)) \
             $(sort $(wildcard rtl/channel/*.sv)) $(sort $(wildcard rtl/top/*.sv))

lint:
	verilator --lint-only -Wall --timing --top-module bosten_wfm $(RTL_FILES)

# protocol models
model:
	bash model/run_models.sh

# function checks
bench:
	$(SIGNOFF) run signoff/bosten_wfm.toml --only lock,design,bench --out $(BUILD)/signoff/bench

-include flow/flow.mk

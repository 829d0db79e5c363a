# Veranda-LZD build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include tools/tools.mk
include mk/model.mk
include mk/pymodel.mk
include mk/bench.mk
include mk/flow.mk
include mk/check.mk
include tools/sim.mk

.PHONY: help
help:
	@echo "make bench       run the testbench on the RTL"
	@echo "make model       run the Murphi models (outside CI)"
	@echo "make place       run the flow through global placement"
	@echo "make ci          what CI runs"

# Continuous integration
.PHONY: ci
ci: model-test signoff-ci place eqcheck early flow-check
	@echo "ci: every step passed"

# Bench, coverage and mutants through sign-off
.PHONY: signoff-ci
signoff-ci:
	signoff run signoff/lzd.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff-ci

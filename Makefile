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
include mk/power.mk
include tools/sim.mk

.PHONY: help
help:
	@echo "make bench       run the testbench on the RTL"
	@echo "make model       run the Murphi models (outside CI)"
	@echo "make place       run the flow through global placement"
	@echo "make ci          what CI runs"

# Continuous integration
# The sign-off bench and coverage (six jobs) run beside the flow (eight threads). After placement, early
# sign-off, whose constraint audits take one thread a mode, runs beside the rest of the flow and the
# netlist checks, so the flow's part ends with the longer of the two. The mutants check is left out of
# CI: at six jobs it takes about 23 minutes on its own and brought CI to about 40 against its aim of
# 20. make signoff runs it, and make mutants runs it on its own.
.PHONY: ci ci-flow ci-layout ci-early signoff-ci mutants
ci: model-test
	$(MAKE) -j 2 --no-print-directory signoff-ci ci-flow
	@echo "ci: every step passed"

ci-flow:
	$(MAKE) -j 1 --no-print-directory place
	$(MAKE) -j 2 --no-print-directory ci-early ci-layout

ci-layout:
	$(MAKE) -j 1 --no-print-directory equivalence flow-check final
	$(MAKE) -k --no-print-directory checks $(FINAL_CHECK_VARS)

# Early sign-off on the placed layout that ci-flow has built; it names no prerequisite, so that it
# never rebuilds a stage beside ci-layout.
ci-early:
	$(EARLY_RUN)

# Bench and coverage through sign-off
signoff-ci:
	signoff run signoff/lzd.toml --only lock,design,bench,coverage -j 6 --out $(BUILD)/signoff-ci

# Mutants through sign-off
mutants:
	signoff run signoff/lzd.toml --only lock,design,mutants -j 6 --out $(BUILD)/signoff-mutants

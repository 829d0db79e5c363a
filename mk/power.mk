# Power by mode and static IR drop at the higher of decode and scan shift power

POWER_DIR := $(BUILD)/power
POWER_CELLS := $(POWER_DIR)/kit_cells.v
# The chains are traced on the netlist unless CHAINS names a chains.json for it.
CHAINS ?=
POWER_CUT_DB := $(POWER_DIR)/cut/$(DESIGN_NAME).cut.odb

# The check reads the final layout unless NETLIST and ODB are given.
POWER_TARGETS := check-power-ir check-power-ir-bad check-power-idle-bad
$(POWER_TARGETS): NETLIST = $(FINAL_NETLIST)
$(POWER_TARGETS): ODB = $(FINAL_DB)

# Four threads at most: the simulations run one at a time on two threads, and the four power sessions two at a
# time on two threads each.
POWER_JOBS := 2
$(POWER_TARGETS): NUM_CORES = 2
$(POWER_TARGETS): SIM_THREADS = 2

POWER_CHECK = python3 check/power_ir.py --netlist $(NETLIST) $(if $(CHAINS),--chains $(CHAINS)) \
	--kit-cells $(POWER_CELLS) --pnr-run "$(PNR_RUN)" --jobs $(POWER_JOBS)

.PHONY: $(POWER_TARGETS)

$(POWER_CELLS): check/cells.py
	@mkdir -p $(@D)
	python3 check/cells.py $@

check-power-ir: $(POWER_CELLS)
	$(POWER_CHECK) --odb $(ODB) --out $(POWER_DIR)

# A copy of the layout without its M8 and M9 mesh leaves the M9 pins feeding nothing.
check-power-ir-bad: $(POWER_CELLS)
	@mkdir -p $(dir $(POWER_CUT_DB))
	env POWER_STEP=cut POWER_DB=$(abspath $(ODB)) POWER_OUT=$(abspath $(dir $(POWER_CUT_DB))) \
		POWER_CUT_DB=$(abspath $(POWER_CUT_DB)) $(PNR_RUN) check/power_ir.tcl > $(POWER_DIR)/cut.log 2>&1 \
		|| { tail -5 $(POWER_DIR)/cut.log; exit 1; }
	@grep "^power_ir: removed" $(POWER_DIR)/cut.log
	@echo "check: IR drop of the layout without its M8 and M9 mesh, which must fail"
	@if $(POWER_CHECK) --odb $(POWER_CUT_DB) --out $(POWER_DIR)/cut > $(POWER_DIR)/cut_check.log; then \
		echo "check: the IR check passed a layout without its mesh"; exit 1; fi
	@grep -E "FAIL VDD: its [0-9]+ M9 pins meet no M8 strap of the grid" $(POWER_DIR)/cut_check.log \
		|| { echo "check: the IR check failed the layout for another reason"; tail -5 $(POWER_DIR)/cut_check.log; exit 1; }
	@grep "^POWER IR FAIL" $(POWER_DIR)/cut_check.log
	@echo "check: the IR check fails the layout without its mesh, as it must"

# One input beat in cycle 1000 of each idle window, which the idle check must see.
POWER_IDLE_BAD := $(POWER_DIR)/idle_bad
check-power-idle-bad: $(POWER_CELLS)
	@mkdir -p $(POWER_IDLE_BAD)
	@echo "check: idle power with an input beat inside each idle window, which must fail"
	@if $(POWER_CHECK) --odb $(ODB) --out $(POWER_IDLE_BAD) --idle-bad-cycle 1000 > $(POWER_IDLE_BAD)/check.log; then \
		echo "check: the power check passed an idle window with a beat in it"; exit 1; fi
	@grep -E "FAIL idle after reset simulation: .*the window after reset was not idle: [0-9]+ input valid cycles, 1 input beats" \
		$(POWER_IDLE_BAD)/check.log \
		|| { echo "check: the power check failed the busy window for another reason"; tail -5 $(POWER_IDLE_BAD)/check.log; exit 1; }
	@grep "^POWER IR FAIL" $(POWER_IDLE_BAD)/check.log
	@echo "check: the idle check fails a window with an input beat in it, as it must"

# Netlist checks

CHECK_DIR := $(BUILD)/check
CHECK_CASES := tests/cases/check
NETLIST ?= $(BUILD)/flow/place/$(DESIGN_NAME).place.v
DEF ?= $(BUILD)/flow/place/$(DESIGN_NAME).place.def
CHECK_LIBRARY := $(CHECK_DIR)/library.json
CHECK_CELLS := $(CHECK_DIR)/kit_cells.v
CHECK_CHAINS := $(CHECK_DIR)/chains.json
HOLD_BUFFER_PATTERN ?= hold[0-9]+
STRICT ?= 0

.PHONY: checks checks-bad check-chains check-chains-bad check-scan-shift check-scan-shift-bad check-x check-x-bad \
	check-bist-netlist check-bist-netlist-bad check-targets check-targets-bad

# Netlists are read as they stand and are never rebuilt from here.
checks: check-chains check-scan-shift check-x check-bist-netlist check-targets

checks-bad: check-chains-bad check-scan-shift-bad check-x-bad check-bist-netlist-bad check-targets-bad

$(CHECK_CELLS): check/cells.py
	@mkdir -p $(@D)
	python3 check/cells.py $@

# scan chains
check-chains:
	python3 check/chains.py --netlist $(NETLIST) --out $(CHECK_DIR) --library-cache $(CHECK_LIBRARY)

# A chain cut in the middle must break the trace.
check-chains-bad: check-chains
	python3 $(CHECK_CASES)/bad_netlist.py cut --netlist $(NETLIST) --chains $(CHECK_CHAINS) --out $(CHECK_DIR)/cut.v
	@echo "check: tracing the netlist with one chain cut, which must fail"
	@if python3 check/chains.py --netlist $(CHECK_DIR)/cut.v --out $(CHECK_DIR)/cut \
		--library-cache $(CHECK_LIBRARY) > $(CHECK_DIR)/cut.log; then \
		echo "check: the chain trace passed a cut chain"; exit 1; fi
	@grep -E "FAIL chain [0-9]+ breaks" $(CHECK_DIR)/cut.log || { echo "check: the trace failed the cut netlist for another reason"; exit 1; }
	@grep "^CHAINS FAIL" $(CHECK_DIR)/cut.log
	@echo "check: the chain trace fails the cut netlist, as it must"

# scan shift through every chain at the scan period
check-scan-shift: check-chains $(CHECK_CELLS)
	python3 check/scan_shift.py --netlist $(NETLIST) --chains $(CHECK_CHAINS) --kit-cells $(CHECK_CELLS) --out $(CHECK_DIR)

# Two flops of one chain swapped keep the chain whole, so only the flop states can tell.
check-scan-shift-bad: check-chains $(CHECK_CELLS)
	python3 $(CHECK_CASES)/bad_netlist.py swap --netlist $(NETLIST) --chains $(CHECK_CHAINS) --out $(CHECK_DIR)/swap.v
	@echo "check: shifting the netlist with two flops swapped against the traced order, which must fail"
	@if python3 check/scan_shift.py --netlist $(CHECK_DIR)/swap.v --chains $(CHECK_CHAINS) --kit-cells $(CHECK_CELLS) \
		--out $(CHECK_DIR)/swap > $(CHECK_DIR)/swap.log; then \
		echo "check: the scan shift passed a netlist with swapped flops"; exit 1; fi
	@grep -E "FAIL [0-9]+ of [0-9]+ flop states wrong" $(CHECK_DIR)/swap.log || { echo "check: the scan shift failed the swapped netlist for another reason"; exit 1; }
	@grep "^SCAN SHIFT FAIL" $(CHECK_DIR)/swap.log
	@echo "check: the scan shift fails the swapped netlist, as it must"

# unknown outputs after reset, RTL and netlist
check-x: $(CHECK_CELLS)
	@status=0; \
	python3 check/xcheck.py --rtl --out $(CHECK_DIR) || status=1; \
	python3 check/xcheck.py --netlist $(NETLIST) --kit-cells $(CHECK_CELLS) --out $(CHECK_DIR) || status=1; \
	exit $$status

# An RTL copy without the reset of the APB state register must leave apb_pready unknown.
check-x-bad:
	python3 $(CHECK_CASES)/lost_reset.py $(CHECK_DIR)/lost_reset
	@echo "check: four-state run of the RTL copy with a lost reset, which must fail"
	@if python3 check/xcheck.py --rtl $(CHECK_DIR)/lost_reset --out $(CHECK_DIR)/lost_reset_run \
		> $(CHECK_DIR)/lost_reset_run.log; then \
		echo "check: the reset check passed an RTL copy with a lost reset"; exit 1; fi
	@grep "FAIL apb_pready is unknown" $(CHECK_DIR)/lost_reset_run.log || { echo "check: the reset check failed the copy for another reason"; exit 1; }
	@grep "^XCHECK FAIL" $(CHECK_DIR)/lost_reset_run.log
	@echo "check: the reset check fails the copy without the APB state reset, as it must"

# memory BIST on the netlist, clean and with stuck bits
check-bist-netlist: $(CHECK_CELLS)
	python3 check/bist_netlist.py --netlist $(NETLIST) --kit-cells $(CHECK_CELLS) --out $(CHECK_DIR)

# A run with a stuck bit judged as a clean run must fail.
check-bist-netlist-bad: $(CHECK_CELLS)
	@echo "check: BIST with a stuck bit judged as a run in which every macro passes, which must fail"
	@if python3 check/bist_netlist.py --netlist $(NETLIST) --kit-cells $(CHECK_CELLS) --stuck-only --judge-as-pass \
		--out $(CHECK_DIR)/judged_as_pass > $(CHECK_DIR)/judged_as_pass.log; then \
		echo "check: the BIST check passed a stuck bit"; exit 1; fi
	@grep -E "FAIL .*BIST_STATUS after the APB start reads 0040" $(CHECK_DIR)/judged_as_pass.log || { echo "check: the BIST check failed for another reason"; exit 1; }
	@grep "^BIST FAIL" $(CHECK_DIR)/judged_as_pass.log
	@echo "check: the BIST check fails the stuck run judged as clean, as it must"

# targets that sign-off does not measure; STRICT=1 also fails on one not yet measured
check-targets: check-chains
	python3 check/targets.py --netlist $(NETLIST) --def $(DEF) --chains $(CHECK_CHAINS) \
		--hold-pattern '$(HOLD_BUFFER_PATTERN)' --library-cache $(CHECK_LIBRARY) $(if $(filter 1,$(STRICT)),--strict)

# Two ring output pins exchanged in the layout must break the pin order.
check-targets-bad: check-chains
	python3 $(CHECK_CASES)/swap_ring_pins.py $(DEF) $(CHECK_DIR)/ring_pins.def
	@echo "check: targets of the layout with two ring pins exchanged, which must fail"
	@if python3 check/targets.py --netlist $(NETLIST) --def $(CHECK_DIR)/ring_pins.def --chains $(CHECK_CHAINS) \
		--library-cache $(CHECK_LIBRARY) > $(CHECK_DIR)/ring_pins.log; then \
		echo "check: the target check passed exchanged ring pins"; exit 1; fi
	@grep "FAIL     ring pin order: 574 of 576" $(CHECK_DIR)/ring_pins.log || { echo "check: the target check failed for another reason"; exit 1; }
	@grep "^TARGETS FAIL" $(CHECK_DIR)/ring_pins.log
	@echo "check: the target check fails the exchanged ring pins, as it must"
	python3 $(CHECK_CASES)/extra_cells.py $(NETLIST) $(CHECK_DIR)/extra_cells.v 1000
	@echo "check: targets of the netlist with 1,000 extra buffers, which must fail"
	@if python3 check/targets.py --netlist $(CHECK_DIR)/extra_cells.v --def $(DEF) --chains $(CHECK_CHAINS) \
		--library-cache $(CHECK_LIBRARY) > $(CHECK_DIR)/extra_cells.log; then \
		echo "check: the target check passed the extra cells"; exit 1; fi
	@grep "FAIL     standard-cell area" $(CHECK_DIR)/extra_cells.log || { echo "check: the target check failed for another reason"; exit 1; }
	@echo "check: the target check fails the extra cell area, as it must"

# placed size by unit, from the synthesized netlist and the final layout
.PHONY: size-units
size-units:
	python3 check/size_units.py --synth $(SYNTH_NETLIST) --final $(FINAL_NETLIST) --def $(FINAL_DEF) \
		--library-cache $(CHECK_LIBRARY) --out $(FINAL_CHECK_DIR)

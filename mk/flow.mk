# Flow from synthesis to GDS

include flow/config.mk
include flow/layout.mk

FLOW_BUILD := $(BUILD)/flow
DESIGN_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/lzd_func.sdc
SCAN_SDC := constraints/lzd_scan_shift.sdc
SDC_FILES := $(FLOW_SDC) constraints/lzd_common.sdc

SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).synth.v
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN_NAME).floorplan.odb
SCAN_DIR := $(FLOW_BUILD)/scan
SCAN_DB := $(SCAN_DIR)/$(DESIGN_NAME).scan.odb
PLACE_DIR := $(FLOW_BUILD)/place
PLACE_DB := $(PLACE_DIR)/$(DESIGN_NAME).place.odb
PLACE_DEF := $(PLACE_DIR)/$(DESIGN_NAME).place.def
PLACE_NETLIST := $(PLACE_DIR)/$(DESIGN_NAME).place.v
EQUIV_DIR := $(FLOW_BUILD)/equivalence
EARLY_DIR := $(BUILD)/signoff-early
CTS_DIR := $(FLOW_BUILD)/cts
CTS_DB := $(CTS_DIR)/$(DESIGN_NAME).cts.odb
CTS_DEF := $(CTS_DIR)/$(DESIGN_NAME).cts.def
ROUTE_DIR := $(FLOW_BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN_NAME).route.odb
ROUTE_DEF := $(ROUTE_DIR)/$(DESIGN_NAME).route.def
ECO_DIR := $(FLOW_BUILD)/eco
ECO_DB := $(ECO_DIR)/$(DESIGN_NAME).eco.odb
ECO_DEF := $(ECO_DIR)/$(DESIGN_NAME).eco.def
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DB := $(FINAL_DIR)/$(DESIGN_NAME).final.odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME).final.def
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN_NAME).final.v
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME).final.gds
SIGNOFF_DIR := $(BUILD)/signoff

# The constraint audits run one mode a job, so a complete run takes every core of the machine.
# Nothing is listed as open in signoff/pending, so the release bars apply by default; SIGNOFF_ARGS=--record
# runs every check without them and renews runs/signoff.csv.
SIGNOFF_JOBS ?= $(shell nproc)
SIGNOFF_ARGS ?= --release

export FLOORPLAN_DB SCAN_DB SYNTH_NETLIST FLOW_SDC SCAN_SDC PLACE_DB CTS_DB ROUTE_DB ECO_DB

# Content stamps
# A stage's stamp holds the hashes of its inputs and settings, and is rewritten only when they change, so a stage reruns on content, not on dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(@D)) changed"; fi
endef

# Run one stage and keep its log
define stage
	@echo "flow: $(1) starts"
	@mkdir -p $(2)
	@set -o pipefail; STAGE_DIR=$(abspath $(2)) /usr/bin/time -f "flow: $(1) took %e s, %M kB" \
		$(3) 2>&1 | tee $(2)/$(1).log || { rm -f $@; exit 1; }
endef

.PHONY: synth floorplan scan place place-modes equivalence early flow-check cts route eco final views signoff
FORCE:

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(DESIGN_SOURCES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/config.mk,$(DESIGN_SOURCES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call stage,synth,$(SYNTH_DIR),$(SYNTH_RUN))

synth: $(SYNTH_NETLIST)

# floorplan, pins, taps and power grid
$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) flow/read_design.tcl flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/pdn.tcl flow/config.mk)

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	$(call stage,floorplan,$(FLOORPLAN_DIR),$(PNR_RUN) flow/floorplan.tcl)

floorplan: $(FLOORPLAN_DB)

# scan flop swap
$(SCAN_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) flow/read_design.tcl flow/scan_swap.tcl)

$(SCAN_DB): $(SCAN_DIR)/inputs.sha
	$(call stage,scan,$(SCAN_DIR),$(PNR_RUN) flow/scan_swap.tcl)

scan: $(SCAN_DB)

# global placement
$(PLACE_DIR)/inputs.sha: FORCE | $(SCAN_DB)
	$(call stamp,$(SCAN_DB) $(SDC_FILES) flow/read_design.tcl flow/place.tcl flow/scan_stitch.tcl flow/config.mk)

# A constraint that matches nothing is only a warning to the timer, so the log is searched for one.
$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(PLACE_DIR)/inputs.sha
	$(call stage,place,$(PLACE_DIR),$(PNR_RUN) flow/place.tcl)
	@if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(PLACE_DIR)/place.log; then \
		rm -f $(PLACE_DB); echo "flow: a constraint matches nothing"; exit 1; fi

place: $(PLACE_DB)

# timing of every mode on the placed layout, before the clock tree
MODES := func scan_shift scan_capture bist tap
MODES_DIR := $(PLACE_DIR)/modes
.PRECIOUS: $(MODES_DIR)/%.sha $(MODES_DIR)/%.rpt
$(MODES_DIR)/%.sha: FORCE | $(PLACE_DB)
	$(call stamp,$(PLACE_DB) constraints/lzd_$*.sdc $(SDC_FILES) flow/read_design.tcl flow/report_mode.tcl)

$(MODES_DIR)/%.rpt: $(MODES_DIR)/%.sha
	$(call stage,$*,$(MODES_DIR),env TIMING_MODE=$* PLACE_DB=$(abspath $(PLACE_DB)) $(PNR_RUN) flow/report_mode.tcl)

place-modes: $(foreach mode,$(MODES),$(MODES_DIR)/$(mode).rpt)
	@cat $^

# equivalence of the placed netlist with the RTL
$(EQUIV_DIR)/inputs.sha: FORCE | $(PLACE_NETLIST)
	$(call stamp,$(PLACE_NETLIST) $(SYNTH_NETLIST) $(DESIGN_SOURCES) $(EQUIV_SCRIPT) tools/tools.mk flow/config.mk,$(DESIGN_SOURCES))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha
	$(call stage,equivalence,$(EQUIV_DIR),env DESIGN_SOURCES="$(abspath $(DESIGN_SOURCES))" \
		PLACE_NETLIST=$(abspath $(PLACE_NETLIST)) SYNTH_DIR=$(abspath $(SYNTH_DIR)) $(EQUIV_RUN))
	@touch $@

equivalence: $(EQUIV_DIR)/equivalent

# constraints and taps on the placed layout
EARLY_RUN = signoff run signoff/lzd.toml --early $(PLACE_DEF) -j $(NUM_CORES) --out $(EARLY_DIR)
early: $(PLACE_DEF)
	$(EARLY_RUN)

# floorplan and scan targets on the placed layout
# The check must also fail on a copy of the layout with one history macro flipped.
CHECK_DIR := $(FLOW_BUILD)/check
flow-check: $(PLACE_DEF)
	python3 flow/check_floorplan.py $(PLACE_DEF)
	@mkdir -p $(CHECK_DIR)
	@sed -E '/^ *- u_history\.u_set1_bank0\.u_macro /s/\) N ;/) FN ;/' $(PLACE_DEF) > $(CHECK_DIR)/flipped.def
	@! cmp -s $(PLACE_DEF) $(CHECK_DIR)/flipped.def || { echo "flow: no macro was flipped in the bad copy"; exit 1; }
	@echo "flow: checking the copy with u_history.u_set1_bank0.u_macro flipped, which must fail"
	@if python3 flow/check_floorplan.py $(CHECK_DIR)/flipped.def > $(CHECK_DIR)/flipped.log; then \
		echo "flow: the check passed a flipped macro"; exit 1; fi
	@grep "FAIL history orientation" $(CHECK_DIR)/flipped.log || { echo "flow: the check failed the flipped copy for another reason"; exit 1; }
	@echo "flow: the check fails the flipped copy, as it must"

# clock trees, then setup and hold repair at both corners
$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_DB)
	$(call stamp,$(PLACE_DB) $(SDC_FILES) $(SCAN_SDC) flow/read_corners.tcl flow/cts.tcl flow/scan_hold_guard.tcl flow/test_mode_nets.tcl flow/report_layout.tcl flow/report_gates.tcl flow/layout.mk flow/config.mk)

$(CTS_DB) $(CTS_DEF) &: $(CTS_DIR)/inputs.sha
	$(call stage,cts,$(CTS_DIR),$(PNR_RUN) flow/cts.tcl)

cts: $(CTS_DB)

# global route, fill and detailed route
$(ROUTE_DIR)/inputs.sha: FORCE | $(CTS_DB)
	$(call stamp,$(CTS_DB) $(SDC_FILES) flow/read_corners.tcl flow/load_layout.tcl flow/route.tcl flow/test_mode_nets.tcl flow/report_layout.tcl flow/report_gates.tcl flow/layout.mk flow/config.mk)

$(ROUTE_DB) $(ROUTE_DEF) &: $(ROUTE_DIR)/inputs.sha
	$(call stage,route,$(ROUTE_DIR),$(PNR_RUN) flow/route.tcl)

route: $(ROUTE_DB)

# repair of what the routed layout still misses
$(ECO_DIR)/inputs.sha: FORCE | $(ROUTE_DB)
	$(call stamp,$(ROUTE_DB) $(SDC_FILES) $(SCAN_SDC) flow/read_corners.tcl flow/load_layout.tcl flow/eco.tcl flow/scan_hold_guard.tcl flow/test_mode_nets.tcl flow/report_layout.tcl flow/report_gates.tcl flow/layout.mk flow/config.mk)

$(ECO_DB) $(ECO_DEF) &: $(ECO_DIR)/inputs.sha
	$(call stage,eco,$(ECO_DIR),$(PNR_RUN) flow/eco.tcl)

eco: $(ECO_DB)

# final DEF, netlist, GDS and picture
$(FINAL_DIR)/inputs.sha: FORCE | $(ECO_DB)
	$(call stamp,$(ECO_DB) flow/read_design.tcl flow/final.tcl flow/gds.py)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) &: $(FINAL_DIR)/inputs.sha
	$(call stage,final,$(FINAL_DIR),$(PNR_RUN) flow/final.tcl)
	python3 flow/gds.py $(FINAL_DEF) $(FINAL_GDS) --top $(DESIGN_NAME) | tee -a $(FINAL_DIR)/final.log

doc/layout.png: $(FINAL_DEF) flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FINAL_DEF) -rd lef_dir=$(PLATFORM_DIR)/lef \
		-rd png=$@ -rd width=1400 -rd height=820

final: $(FINAL_GDS) doc/layout.png

# hand-off views: abstract, timing models and parasitics of each corner, flat constraints, netlist, GDS and scan chains
VIEWS_DIR := $(BUILD)/views
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_CORNERS := SS FF
VIEW_THREADS := 4
VIEW_SDC := $(foreach mode,$(MODES),$(VIEWS_DIR)/sdc/lzd_$(mode).sdc)
VIEW_LIBS := $(foreach model,func scan,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(model)_$(corner).lib))
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_LIBS) $(VIEW_SPEF) $(VIEW_SDC) \
	$(VIEWS_DIR)/$(DESIGN_NAME).stil $(VIEWS_DIR)/chains.rst $(VIEWS_DIR)/chains.json \
	$(VIEWS_DIR)/$(DESIGN_NAME).final.v $(VIEWS_DIR)/$(DESIGN_NAME).final.gds
VIEW_INPUTS = $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_GDS) $(wildcard constraints/*.sdc) flow/views.tcl flow/flatten_sdc.tcl \
	flow/read_corners.tcl check/chains.py check/netlist.py check/chains_stil.py
VIEW_RUN = env FINAL_DB=$(abspath $(FINAL_DB)) $(PNR_RUN) flow/views.tcl
# A constraint that matches nothing is only a warning to the timer, so each log is searched for one.
VIEW_UNMATCHED = "\[WARNING STA-[0-9]+\] .*(not found|does nothing)"
# Pin the sessions' threads and run them one at a time, so that the views take at most VIEW_THREADS.
$(VIEWS_DIR)/%: override NUM_CORES = $(VIEW_THREADS)
.NOTPARALLEL: views

# The views read the final layout as it stands and never rebuild it: its files appear only in recipes, and the stamp
# follows their content.
$(VIEWS_DIR)/inputs.sha: FORCE
	@for file in $(VIEW_INPUTS); do \
		[ -f $$file ] || { echo "views: no $$file; the views are made from the final layout (make final)"; exit 1; }; done
	$(call stamp,$(VIEW_INPUTS))

# constraints of each mode, flat and checked against the original
$(VIEWS_DIR)/sdc/lzd_%.sdc: $(VIEWS_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call stage,constraints_$*,$(VIEW_LOGS),env VIEW_STEP=constraints VIEW_MODE=$* VIEW_OUT=$(abspath $@) $(VIEW_RUN))
	@if grep -E $(VIEW_UNMATCHED) $(VIEW_LOGS)/constraints_$*.log; then rm -f $@; echo "views: a constraint matches nothing"; exit 1; fi

# timing models and parasitics, one corner a session
# The scan model leaves scan_en free, so that it holds the shift and the capture paths and the checks of scan_en.
$(VIEWS_DIR)/$(DESIGN_NAME)_func_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DIR)/sdc/lzd_func.sdc
	$(call stage,model_func_$*,$(VIEW_LOGS),env VIEW_STEP=model VIEW_MODEL=func VIEW_CORNER=$* VIEW_FREE= \
		VIEW_SDC=$(abspath $<) VIEW_LIB=$(abspath $(VIEWS_DIR)/$(DESIGN_NAME)_func_$*.lib) \
		VIEW_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef) $(VIEW_RUN))
	@if grep -E $(VIEW_UNMATCHED) $(VIEW_LOGS)/model_func_$*.log; then rm -f $@; echo "views: a constraint matches nothing"; exit 1; fi

$(VIEWS_DIR)/$(DESIGN_NAME)_scan_%.lib: $(VIEWS_DIR)/sdc/lzd_scan_capture.sdc
	$(call stage,model_scan_$*,$(VIEW_LOGS),env VIEW_STEP=model VIEW_MODEL=scan VIEW_CORNER=$* VIEW_FREE=scan_en \
		VIEW_SDC=$(abspath $<) VIEW_LIB=$(abspath $@) VIEW_SPEF= $(VIEW_RUN))
	@if grep -E $(VIEW_UNMATCHED) $(VIEW_LOGS)/model_scan_$*.log; then rm -f $@; echo "views: a constraint matches nothing"; exit 1; fi

# abstract
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/inputs.sha
	$(call stage,abstract,$(VIEW_LOGS),env VIEW_STEP=abstract VIEW_OUT=$(abspath $@) $(VIEW_RUN))

# scan chains traced on the final netlist, in reStructuredText and STIL
# The trace runs beside the netlist, so that the description names the file and not the folder it was built in.
$(VIEWS_DIR)/chains.json $(VIEWS_DIR)/chains.rst &: $(VIEWS_DIR)/inputs.sha
	@mkdir -p $(VIEW_LOGS)
	set -o pipefail; cd $(dir $(abspath $(FINAL_NETLIST))) && python3 $(CURDIR)/check/chains.py \
		--netlist $(notdir $(FINAL_NETLIST)) --out $(abspath $(VIEWS_DIR)) --library-cache $(abspath $(VIEW_LOGS))/library.json \
		| tee $(abspath $(VIEW_LOGS))/chains.log

$(VIEWS_DIR)/$(DESIGN_NAME).stil: $(VIEWS_DIR)/chains.json
	python3 check/chains_stil.py $< $@

# netlist and GDS as they are
$(VIEWS_DIR)/$(DESIGN_NAME).final.v $(VIEWS_DIR)/$(DESIGN_NAME).final.gds &: $(VIEWS_DIR)/inputs.sha
	cp $(FINAL_NETLIST) $(FINAL_GDS) $(VIEWS_DIR)/

views: $(VIEW_FILES)
	@cd $(VIEWS_DIR) && ls -l $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_FILES))

# netlist checks on the final layout
FINAL_CHECK_DIR := $(BUILD)/check-final
FINAL_CHECK_VARS = NETLIST=$(abspath $(FINAL_NETLIST)) DEF=$(abspath $(FINAL_DEF)) CHECK_DIR=$(abspath $(FINAL_CHECK_DIR))

# every result from the sources, then sign-off and the project's own checks
CHECK_TARGETS := check-chains check-scan-shift check-x check-bist-netlist check-targets check-power-ir
# The views come first, since sign-off compares the committed ones with them. The project's
# checks run beside sign-off, every one whatever an earlier one gave, and the target fails if
# any of them failed.
signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	mkdir -p $(FINAL_CHECK_DIR); \
	( for target in $(CHECK_TARGETS); do \
		if ! $(MAKE) -n $$target $(FINAL_CHECK_VARS) > /dev/null 2>&1; then \
			echo "signoff: no make target $$target"; echo "FAILED $$target"; continue; fi; \
		$(MAKE) --no-print-directory $$target $(FINAL_CHECK_VARS) || echo "FAILED $$target"; \
	done ) > $(FINAL_CHECK_DIR)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/lzd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) || status=1; \
	wait $$checks; \
	cat $(FINAL_CHECK_DIR)/checks.log; \
	if grep -q '^FAILED' $(FINAL_CHECK_DIR)/checks.log; then \
		grep '^FAILED' $(FINAL_CHECK_DIR)/checks.log | sed 's/^FAILED /signoff: failed /'; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one check failed, see above"; fi; \
	exit $$status

# least hold slack between apb_clk and core_clk in the scan modes at FF, on sign-off's parasitics
SCAN_CROSSING_DIR := $(FLOW_BUILD)/scan_crossing
.PHONY: scan-crossing
scan-crossing:
	@[ -f $(SIGNOFF_DIR)/parasitics/FF.spef ] || { echo "scan-crossing: no $(SIGNOFF_DIR)/parasitics/FF.spef; run sign-off first"; exit 1; }
	$(call stage,scan_crossing,$(SCAN_CROSSING_DIR),env FINAL_DB=$(abspath $(FINAL_DB)) FAST_SPEF=$(abspath $(SIGNOFF_DIR)/parasitics/FF.spef) $(PNR_RUN) flow/report_scan_crossing.tcl)

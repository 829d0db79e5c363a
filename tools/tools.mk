# Team tool commands

# Versions in use are listed in tools/README.rst.
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synthesis, from the settings that mk/flow.mk exports
SYNTH_RUN = env SYNTH_TOP=$(DESIGN_NAME) \
	SYNTH_SOURCES="$(abspath $(DESIGN_SOURCES))" \
	SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_OUT=$(abspath $(SYNTH_DIR)) \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_VT="$(subst VT,,$(ASAP7_USE_VT))" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(SYNTH_TOOL) tools/synth.tcl

# place and route stages take OpenROAD's Tcl
PNR_RUN = $(PNR_TOOL) -exit -no_init -threads $(NUM_CORES)

# equivalence of the placed netlist with the RTL
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_RUN = bash $(EQUIV_SCRIPT)

# Layout with both corners and propagated clocks

source [file join [file dirname [info script]] read_corners.tcl]
read_db $layout_db
set block [ord::get_db_block]

# Time port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Set wire values and limits
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

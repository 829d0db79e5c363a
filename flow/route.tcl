# Global and detailed routing

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
set layout_db $::env(CTS_DB)
source $flow_dir/load_layout.tcl

# Route globally
# The overflow check stops the stage here, since a route that starts with overflow never closes.
set_global_routing_layer_adjustment M2-M4 $::env(ROUTE_ADJUSTMENT_LOWER)
set_global_routing_layer_adjustment M5-M7 $::env(ROUTE_ADJUSTMENT_UPPER)
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
set stage global_route
source $flow_dir/report_layout.tcl

# Repair on global routes
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
global_route -start_incremental
source $flow_dir/test_mode_nets.tcl
repair_design -slew_margin $::env(SLEW_MARGIN)
lzd_register_case 0 {u_tap.test_mode*}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    incr added
  }
}
puts "route: repair on global routes added $added cells"

# Fill the rows ahead of detailed routing
# Decap cells laid over finished wires can break spacing, so the rows are filled first.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check antennas
# ASAP7's technology LEF has no antenna rules, so this can find nothing.
set antenna_violations [check_antennas]
puts "route: $antenna_violations antenna violations"

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out/drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set violations [regexp -all {violation type} [exec cat $out/drc.rpt]]
puts "route: $violations routing violations"
global_connect

write_db $out/$::env(DESIGN_NAME).route.odb
write_def $out/$::env(DESIGN_NAME).route.def
puts "route: wrote $out/$::env(DESIGN_NAME).route.odb"

# Report on extracted wires
extract_parasitics -for_timing
set stage route
source $flow_dir/report_layout.tcl

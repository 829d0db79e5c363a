# Timing repair on the routed layout

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
set layout_db $::env(ROUTE_DB)
source $flow_dir/load_layout.tcl

# Time the extracted wires
extract_parasitics -for_timing
set stage before_eco
source $flow_dir/report_layout.tcl
with_output_to_variable limit_report {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, limits %s" $setup_slack $hold_slack \
  [expr {[string trim $limit_report] eq "" ? "met" : "broken"}]]

# Repair only what the routed layout misses
if {$setup_slack < 0 || $hold_slack < 0 || [string trim $limit_report] ne ""} {
  puts $limit_report
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out/drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  puts "eco: [regexp -all {violation type} [exec cat $out/drc.rpt]] routing violations"
  global_connect
} else {
  puts "eco: nothing to repair"
}

write_db $out/$::env(DESIGN_NAME).eco.odb
write_def $out/$::env(DESIGN_NAME).eco.def
puts "eco: wrote $out/$::env(DESIGN_NAME).eco.odb"

extract_parasitics -for_timing
set stage eco
source $flow_dir/report_layout.tcl

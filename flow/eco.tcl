# Timing repair on the routed layout

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
set layout_db $::env(ROUTE_DB)
source $flow_dir/load_layout.tcl

# Reroute after a repair
proc reroute {repairs} {
  global out
  remove_fillers
  global_route -start_incremental
  uplevel #0 $repairs
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out/drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  puts "eco: [regexp -all {violation type} [exec cat $out/drc.rpt]] routing violations"
  global_connect
  extract_parasitics -for_timing
}

# Time the extracted wires
extract_parasitics -for_timing
set stage before_eco
source $flow_dir/report_layout.tcl
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
source $flow_dir/test_mode_nets.tcl
with_output_to_variable limit_report {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, limits %s" $setup_slack $hold_slack \
  [expr {[string trim $limit_report] eq "" ? "met" : "broken"}]]

# Repair only what the routed layout misses in func
if {$setup_slack < 0 || $hold_slack < 0 || [string trim $limit_report] ne ""} {
  puts $limit_report
  reroute {
    repair_design -slew_margin $::env(SLEW_MARGIN)
    lzd_register_case 0 {u_tap.test_mode*}
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
} else {
  lzd_register_case 0 {u_tap.test_mode*}
  puts "eco: nothing to repair in func"
}
set stage eco
source $flow_dir/report_layout.tcl

# Repair hold in the scan shift mode
# Its constraints replace func's for the rest of the stage, so the func report above leaves out any hold cells added here.
read_sdc -mode scan_shift $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
# Free scan_en, because a clock gate whose test enable is held at 1 passes no clock edge in the timer, which would leave the registers behind the gates untimed in shift.
unset_case_analysis [get_ports scan_en]
source $flow_dir/scan_hold_guard.tcl
set scan_hold [worst_slack -min]
puts [format "eco: scan_shift hold WNS %.1f ps" $scan_hold]
# Repair up to the margin, since sign-off's timing of the scan modes at FF read up to 2 ps less than this.
if {$scan_hold < $::env(ECO_HOLD_MARGIN)} {
  report_checks -path_delay min -group_path_count 5 -format end
  reroute {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  puts [format "eco: scan_shift hold WNS %.1f ps after repair" [worst_slack -min]]
}

# Repair the slew of the scan enable tree
# Every mode holds scan_en by case analysis, so no earlier slew repair sees its nets. It is free here since the shift repair above.
with_output_to_variable enable_report {
  report_check_types -max_slew -violators
}
if {[string trim $enable_report] ne ""} {
  puts $enable_report
  reroute {
    repair_design -slew_margin $::env(SLEW_MARGIN)
  }
}
with_output_to_variable enable_report {
  report_check_types -max_slew -violators
}
puts "eco: scan enable slew [expr {[string trim $enable_report] eq "" ? "met" : "broken"}]"

write_db $out/$::env(DESIGN_NAME).eco.odb
write_def $out/$::env(DESIGN_NAME).eco.def
puts "eco: wrote $out/$::env(DESIGN_NAME).eco.odb"

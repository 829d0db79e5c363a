# Timing of one mode on the placed layout

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set mode $::env(TIMING_MODE)
source $flow_dir/read_design.tcl
read_db $::env(PLACE_DB)
read_sdc constraints/lzd_$mode.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement

# Report setup and hold with ideal clocks
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -format end > $out/$mode.endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/$mode.paths.rpt
set summary [open $out/$mode.rpt w]
puts $summary [format "%-13s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" \
  $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
puts "modes: [exec cat $out/$mode.rpt]"

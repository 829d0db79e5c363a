# Clock trees and timing repair

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
source $flow_dir/read_corners.tcl
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5, where the tree is routed
# The platform's clock value assumes about 51 ohm/um, nearly three times M5's.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Lift the ring fences
# The ring stages stay where global placement put them, and tree and repair buffers, which join no group, can then sit beside them.
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "cts: lifting fence [$group getName] of [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Build the trees
set_cts_config -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $out/cts.rpt

# Clock each macro two levels earlier
# The tree builder balances each macro's clock gate and the buffer behind it against the registers, which left the macro clock pins up to 28 ps after the registers' mean, where the trees without gates had them up to 14 ps before it. The macro reads reach the copy engine's read register within the cycle, so the gate's clock pin is moved up the tree by two buffers.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set macro_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate [net_driver [$iterm getNet]]
    while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
      set gate [net_driver [[$gate findITerm A] getNet]]
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    for {set level 0} {$level < 2} {incr level} {
      set tree_buffer [net_driver [$clock_pin getNet]]
      if {$tree_buffer eq "NULL" || ![string match BUF* [[$tree_buffer getMaster] getName]]} {
        error "cts: the clock gate [$gate getName] of [$inst getName] hangs on no tree buffer"
      }
      $clock_pin disconnect
      $clock_pin connect [[$tree_buffer findITerm A] getNet]
      puts "cts: [$gate getName] of [$inst getName] moved from [$tree_buffer getName] to its input"
    }
    incr macro_gates
  }
}
puts "cts: moved $macro_gates macro clock gates two levels up the tree"

# Time port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/skew_tree.rpt
puts "cts: [exec cat $out/skew_tree.rpt]"
foreach pin [get_pins {*u_macro/clk *u_macro/rclk *u_macro/wclk}] {
  puts [format "cts: clock at %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_worst_slack -max
report_worst_slack -min

# Repair slew and load, then setup
source $flow_dir/test_mode_nets.tcl
repair_design -slew_margin $::env(SLEW_MARGIN)
lzd_register_case 0 {u_tap.test_mode*}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold at both corners and count its buffers
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize and report in func
detailed_placement
estimate_parasitics -placement
set stage cts
source $flow_dir/report_layout.tcl

# Repair hold in the scan shift mode
# The tester clocks apb_clk and core_clk from one waveform in the scan modes, so the APB crossing has a hold check there and none in func. Reading this mode's constraints replaces func's for the rest of the stage. Its D-pin checks are those of scan_capture too.
read_sdc -mode scan_shift $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
# Free scan_en, because a clock gate whose test enable is held at 1 passes no clock edge in the timer, which would leave the registers behind the gates untimed in shift.
unset_case_analysis [get_ports scan_en]
source $flow_dir/scan_hold_guard.tcl
estimate_parasitics -placement
puts [format "cts: scan_shift hold WNS %.1f ps before repair" [worst_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
puts [format "cts: scan_shift hold WNS %.1f ps after repair" [worst_slack -min]]

# Count the hold cells of both modes
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_cells $inst
  }
}
set hold_area [cell_area $hold_cells]
set total_area [cell_area [$block getInsts]]
set hold_report [open $out/hold_buffers.rpt w]
puts $hold_report [format "hold cells %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
  [llength $hold_cells] $hold_area $total_area [expr {100.0 * $hold_area / $total_area}]]
close $hold_report
puts "cts: [exec cat $out/hold_buffers.rpt]"

# Legalize
detailed_placement
check_placement -verbose
write_db $out/$::env(DESIGN_NAME).cts.odb
write_def $out/$::env(DESIGN_NAME).cts.def
puts "cts: wrote $out/$::env(DESIGN_NAME).cts.odb"

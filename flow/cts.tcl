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

# Take the macros' clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well before their registers, so they are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins [list $inst $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: took [llength $macro_clock_pins] macro clock pins off the tree"

# Build the trees
set_cts_config -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $out/cts.rpt

# Clock port behind a net, through the tree's buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Leaf buffers of one clock: tree buffers that drive register clock pins
proc leaf_buffers {block clock} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]] && [clock_root $net] eq $clock} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Hang each macro on a buffer beside the nearest leaf buffer
# The new buffer copies that leaf buffer one level up the tree, because a copy on the leaf's own input net clocked the macros about 30 ps after their registers.
set macro_pins [dict create]
set macro_clocks [dict create]
set leaves [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst iterm clock
  dict lappend macro_pins $inst $iterm
  dict set macro_clocks $inst $clock
}
set macro_buffers 0
dict for {inst pins} $macro_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_distance 1e18
  set clock [dict get $macro_clocks $inst]
  if {![dict exists $leaves $clock]} {
    dict set leaves $clock [leaf_buffers $block $clock]
  }
  foreach driver [dict get $leaves $clock] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf_driver $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clock_macro_buffer_$macro_buffers"]
  set buffer_net [odb::dbNet_create $block "clock_macro_$macro_buffers"]
  $buffer_net setSigType CLOCK
  set input_net [[$leaf_driver findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      set input_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffer_net
  foreach pin $pins {
    $pin connect $buffer_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s hangs on %s beside %s, %.1f um away" [$inst getName] [$buffer getName] \
    [$leaf_driver getName] [ord::dbu_to_microns $best_distance]]
  incr macro_buffers
}
global_connect
detailed_placement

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

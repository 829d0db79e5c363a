# Global placement

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
source $flow_dir/read_design.tcl
read_db $::env(SCAN_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Keep each input's net between its port and its buffer
# A repair after buffering once moved the TAP's tdo flop from the trst_n buffer onto the port's own net, which left the port unbuffered.
foreach bterm [[ord::get_db_block] getBTerms] {
  set loads [[$bterm getNet] getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1
      && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $::env(PORT_BUFFER)]} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# Fence the ring ports' buffers with their stages
# The inverter between a stage-2 flop's QN and its output buffer is fenced too, since unfenced it was placed up to 20 um west in the bank channel.
set block [ord::get_db_block]
foreach {side pattern} {west ring_in_* east ring_out_*} {
  set group [$block findGroup ring_$side]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      $group addInst $buffer
      if {$side ne "east"} {
        continue
      }
      foreach driver [[[$buffer findITerm A] getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]} {
          $group addInst [$driver getInst]
        }
      }
    }
  }
}

# Place
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Stitch the chains in placement order
source $flow_dir/scan_stitch.tcl

# Buffer long and heavy nets, scan_en among them, repair setup and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Stop on an unconnected supply or an unconstrained endpoint
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    error "place: the $net grid is not connected"
  }
}
estimate_parasitics -placement
with_output_to_variable setup_problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "place: check_setup finds unconstrained or unclocked paths"
}

# Report timing, size and use
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/paths.rpt
report_worst_slack -max > $out/timing.rpt
report_tns >> $out/timing.rpt
report_wns >> $out/timing.rpt
report_design_area >> $out/timing.rpt
puts "place: [exec cat $out/timing.rpt]"

# Count the placed instances
set counts [dict create instances 0 taps 0 macros 0 flops 0 {buffers and inverters} 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts instances
  if {[string match *_SL $master]} {
    dict incr counts SLVT
  }
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|INV)} $master]} {
    dict incr counts {buffers and inverters}
  }
}
set cells [open $out/cells.rpt w]
dict for {kind count} $counts {
  puts $cells [format "%-10s %7d" $kind $count]
}
close $cells
puts "place: [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]"

# Sum the tight endpoints by the units they start and end in
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set instance [file dirname $name]
  if {[string first . $instance] < 0} {
    return top
  }
  return [lindex [split $instance .] 0]
}
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(TIGHT_SLACK)] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $units $key] || $slack < [lindex [dict get $units $key] 1]} {
    set example "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    set count [expr {[dict exists $units $key] ? [lindex [dict get $units $key] 0] : 0}]
    dict set units $key [list $count $slack $example]
  }
  dict set units $key [lreplace [dict get $units $key] 0 0 [expr {[lindex [dict get $units $key] 0] + 1}]]
}
set report [open $out/units.rpt w]
puts $report [format "%-36s %9s %10s  %s" "units" "endpoints" "worst ps" "worst path"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
  lassign $value count slack example
  puts $report [format "%-36s %9d %10.1f  %s" $key $count $slack $example]
}
close $report
puts "place: endpoints under $::env(TIGHT_SLACK) ps of slack by unit\n[exec cat $out/units.rpt]"

write_db $out/$::env(DESIGN_NAME).place.odb
write_def $out/$::env(DESIGN_NAME).place.def
write_verilog $out/$::env(DESIGN_NAME).place.v
puts "place: wrote $out/$::env(DESIGN_NAME).place.odb"

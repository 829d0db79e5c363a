# Layout report after a stage

set report [open $out/$stage.rpt w]

# Setup and hold at each corner
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Cells, area and Vt
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts [dict create cells 0 SLVT 0]
set areas [dict create cells 0.0 macros 0.0 taps 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match *_SL $name]} {
      dict incr counts SLVT
    }
  }
}
set cells [dict get $counts cells]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts $report [format "cells %d, cell area %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells [dict get $areas cells] [dict get $areas macros] [dict get $areas taps] $core_area [expr {100.0 * $used / $core_area}]]
puts $report [format "SLVT cells %d (%.1f%%)" [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $cells}]]

# Clock latency and skew at the registers
# The arrivals are those of sign-off's mean-arrival procedure, midway between early and late, with the macros left out.
foreach clock {core_clk apb_clk tck} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-8s %-5s latency mean %6.1f ps, min %6.1f, max %6.1f, %d registers" $clock $corner \
      $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    if {$clock eq "core_clk"} {
      dict set core_means $corner $mean
      dict set core_pins $corner $pins
    }
  }
}

# Clock arrival at the macros against the registers' mean
# The late arrival is the slow corner's.
set worst 0.0
foreach pin [get_pins -quiet {*u_macro/clk *u_macro/rclk *u_macro/wclk}] {
  set offset [expr {[get_property $pin arrival_max_rise] - [dict get $core_means slow]}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
puts $report [format "core_clk slow  macro clock pins at most %+.1f ps from the registers' mean" $worst]

# Skew of the registers on port paths against the mean
set port_registers [dict create]
set inputs [get_ports {ring_in_* s_axis_* m_axis_tready}]
set outputs [get_ports {ring_out_* s_axis_tready m_axis_t*}]
foreach path [find_timing_paths -from $inputs -group_path_count 10000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $outputs -group_path_count 10000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
dict for {corner pins} $core_pins {
  set worst 0.0
  set worst_pin ""
  set mean [dict get $core_means $corner]
  dict for {pin time} $pins {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] && abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "core_clk %-5s port registers within %.1f ps of the mean (worst %s)" $corner $worst $worst_pin]
}

# Clock slew at the register pins, worst over the corners
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "clock slew at registers at most %.1f ps (%s)" $worst_slew $worst_pin]
close $report
puts "$stage: [exec cat $out/$stage.rpt]"
source $flow_dir/report_gates.tcl
report_clock_skew > $out/$stage.skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/$stage.hold.rpt

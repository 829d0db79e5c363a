# Clock gate report after a stage

# Find the registers behind each clock gate, through the tree's buffers and inverters
set gate_of [dict create]
set gate_flops [dict create]
set gate_macros 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [$inst getName]
  dict set gate_flops $gate 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        incr gate_macros
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set gate_of [string map {\\ ""} [$sink getName]] $gate
        dict incr gate_flops $gate
      }
    }
  }
}
set gates [dict size $gate_flops]
set report [open $out/$stage.gates.rpt w]
if {$gates == 0} {
  puts $report "clock gates 0"
} else {
  set flop_counts [lsort -integer [dict values $gate_flops]]
  puts $report [format "clock gates %d: %d drive %d registers (%d to %d each, mean %.1f), %d drive macros" $gates \
    [llength [lsearch -all -not $flop_counts 0]] [tcl::mathop::+ {*}$flop_counts] \
    [lindex [lsearch -all -inline -not $flop_counts 0] 0] [lindex $flop_counts end] \
    [expr {double([tcl::mathop::+ {*}$flop_counts]) / max(1, [llength [lsearch -all -not $flop_counts 0]])}] \
    $gate_macros]
}

# Insertion delay and skew of gated and free registers at each corner
# The arrivals are sign-off's, midway between early and late. The macros are left out.
set macro_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ ""} [$inst getName]] 1
  }
}
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set groups [dict create gated {} free {}]
  set all {}
  dict for {pin time} $pins {
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $macro_names $name]} {
      continue
    }
    dict lappend groups [expr {[dict exists $gate_of $name] ? "gated" : "free"}] $time
    lappend all $time
  }
  foreach group {gated free} {
    set times [dict get $groups $group]
    if {[llength $times] == 0} {
      puts $report [format "core_clk %-5s %-5s registers none" $corner $group]
      continue
    }
    puts $report [format "core_clk %-5s %-5s registers %6d, insertion mean %6.1f ps, min %6.1f, max %6.1f, skew %5.1f ps" \
      $corner $group [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  puts $report [format "core_clk %-5s all   registers %6d, skew %5.1f ps" $corner [llength $all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
close $report
puts "$stage: [exec cat $out/$stage.gates.rpt]"

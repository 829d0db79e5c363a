# Scan chain stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni {core_clk apb_clk}} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}
set core_count [llength [dict get $flops core_clk]]
set apb_count [expr {[dict exists $flops apb_clk] ? [llength [dict get $flops apb_clk]] : 0}]
puts "scan: $core_count core_clk and $apb_count apb_clk flops"

# Order them in bands from the north-west, west to east and back
# The APB flops, which sit in the north-west end region, go first, so only one chain crosses clocks.
set core_box [$block getCoreArea]
set band_height [expr {([$core_box yMax] - [$core_box yMin]) / (2 * $chains)}]
# Within a band the flops behind one clock gate follow each other, in the order of their mean position,
# because a chain that hops between gated branches meets their skew on every hop: with plain location order,
# hold repair on the scan inputs took about 4,500 buffer chains.
proc serpentine {entries top band_height} {
  set keyed {}
  set positions [dict create]
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int(($top - $y) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    set group "$band [[[$inst findITerm CLK] getNet] getName]"
    dict lappend positions $group $along
    lappend keyed [list $band $group $along $inst]
  }
  set ordered {}
  foreach entry $keyed {
    lassign $entry band group along inst
    set places [dict get $positions $group]
    lappend ordered [list $band [expr {double([tcl::mathop::+ {*}$places]) / [llength $places]}] $along $inst]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -real -index 1 $ordered]
  lmap entry [lsort -integer -index 0 $ordered] { lindex $entry 3 }
}
set order {}
if {$apb_count} {
  set order [serpentine [dict get $flops apb_clk] [$core_box yMax] $band_height]
}
lappend order {*}[serpentine [dict get $flops core_clk] [$core_box yMax] $band_height]

# Keep each synchronizer's second stage directly behind its first stage, so that the first stage's output reaches
# only the second stage: not another flop, nor a lockup latch where the chain passes to the other clock.
set by_name {}
foreach flop $order {
  dict set by_name [$flop getName] $flop
}
set paired {}
foreach flop $order {
  set name [$flop getName]
  if {[string match *stage2_q* $name] && [dict exists $by_name [string map {stage2_q stage1_q} $name]]} {
    continue
  }
  lappend paired $flop
  if {[string match *stage1_q* $name]} {
    set second [string map {stage1_q stage2_q} $name]
    if {![dict exists $by_name $second]} {
      error "scan: synchronizer first stage $name has no second stage $second"
    }
    lappend paired [dict get $by_name $second]
  }
}
if {[llength $paired] != [llength $order]} {
  error "scan: pairing the synchronizer stages changed the flop count from [llength $order] to [llength $paired]"
}
set order $paired

# Net of a port, made if it has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Place a new cell on top of a flop until legalization
proc place_beside {inst flop} {
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch the chains
# Scan flops have QN only, so every chain inverts at each flop. A chain never ends on a synchronizer's first stage, which must feed its second stage alone.
set total [llength $order]
set latches 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $chains - 1}]
  # A chain that would end on a synchronizer's first stage takes the second stage as well.
  if {[string match *stage1_q* [[lindex $order $last] getName]]} {
    incr last
  }
  set members [lrange $order $first $last]
  set first [expr {$last + 1}]
  set previous_net [port_net $block "scan_in\[$chain\]"]
  set previous_clock ""
  foreach flop $members {
    set clock [[[$flop findITerm CLK] getNet] getName]
    set clock_port [clock_source [$flop findITerm CLK]]
    if {$previous_clock ne "" && $clock_port ne $previous_clock_port} {
      # Hold the bit for half a cycle of the launching clock where the chain passes to another clock.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [$block findNet $previous_clock]
      # Name the latch's output net apart from the latch, since a netlist can't hold a net and a cell of one name.
      set latch_net [odb::dbNet_create $block "scan_lockup_${latches}_q"]
      [$latch findITerm Q] connect $latch_net
      place_beside $latch $flop
      set previous_net $latch_net
      incr latches
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous_net
    }
    set previous_clock $clock
    set previous_clock_port $clock_port
  }

  # Drive scan_out from the last flop through a buffer, in place of the RTL's constant
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          incr used
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  place_beside $buffer [lindex $members end]
  puts "scan: chain $chain has [llength $members] flops"
}
global_connect
puts "scan: stitched $total flops into $chains chains with $latches lockup latches"

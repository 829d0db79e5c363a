# Hand-off views of the final layout

set flow_dir [file dirname [info script]]
set logs $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set step $::env(VIEW_STEP)
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

# Strip the writer's stamp, which names the tool and its build, and put a title in its place
proc retitle {path title} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set lines [split $text "\n"]
  if {[string match *generated-by:* [lindex $lines 0]]} {
    set lines [lreplace $lines 0 0]
  }
  set handle [open $path w]
  puts -nonewline $handle [join [concat $title $lines] "\n"]
  close $handle
}

# Read the kit
# Constraints are flattened with both corners loaded, so that the reference register of each port budget is the one
# nearest the mean clock arrival at every corner. A timing model reads one corner only: with both loaded, the fast
# model takes the slow clock-to-output, which hides hold at the top.
if {$step eq "constraints"} {
  source $flow_dir/read_corners.tcl
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    read_lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} $library_dates {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Abstract
# Signals are routed up to M7 and the grid owns the layers above, so every routing layer is blocked over the whole
# block up to the top supply layer. Each pin is left open, with the layer's spacing on both sides across its
# direction, so that a wire can reach it. On the top supply layer the blockage lies between the supply straps,
# which are the supply pins. Implant layers and the layers above the supply pins are left out.
if {$step eq "abstract"} {
  set abstract $logs/$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set handle [open $abstract]
  set lines [split [read $handle] "\n"]
  close $handle
  set obs [lsearch -exact $lines "  OBS"]
  if {$obs < 0} {
    error "views: the abstract has no OBS section"
  }

  # Pins by layer
  set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set pins {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply} {
          lappend supply_layers [$layer getName]
        } elseif {[$layer getRoutingLevel] > $signal_top} {
          error "views: pin [$bterm getName] is on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
        }
        dict lappend pins [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  if {[llength $supply_layers] != 1} {
    error "views: supply pins on [llength $supply_layers] layers ($supply_layers), not one"
  }
  set supply_level [[$tech findLayer $supply_layers] getRoutingLevel]

  # Blockage of each routing layer up to the supply layer, less the pin openings
  set die [$block getDieArea]
  set dbu [$tech getDbUnitsPerMicron]
  set text {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $supply_level} continue
    set name [$layer getName]
    set spacing [$layer getSpacing]
    set across [expr {[$layer getDirection] eq "VERTICAL" ? "x" : "y"}]

    # Work in (along, across) so that bands run along the layer
    set boxes {}
    if {[dict exists $pins $name]} {
      set boxes [dict get $pins $name]
    }
    set openings {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$across eq "x"} {
        lappend openings [list [expr {$y0}] [expr {$y1}] [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
      } else {
        lappend openings [list [expr {$x0}] [expr {$x1}] [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
      }
    }
    if {$across eq "x"} {
      lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] low high start end
    } else {
      lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] low high start end
    }
    set cuts [list $low $high]
    foreach opening $openings {
      lappend cuts [expr {max($low, min($high, [lindex $opening 0]))}] [expr {max($low, min($high, [lindex $opening 1]))}]
    }
    set cuts [lsort -integer -unique $cuts]

    # Free spans of each band, with equal neighbours joined
    set bands {}
    foreach band_low [lrange $cuts 0 end-1] band_high [lrange $cuts 1 end] {
      set taken {}
      foreach opening $openings {
        lassign $opening open_low open_high from to
        if {$open_low < $band_high && $open_high > $band_low} {
          lappend taken [list [expr {max($start, $from)}] [expr {min($end, $to)}]]
        }
      }
      set spans {}
      set position $start
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span from to
        if {$from > $position} {
          lappend spans [list $position $from]
        }
        set position [expr {max($position, $to)}]
      }
      if {$position < $end} {
        lappend spans [list $position $end]
      }
      if {[llength $bands] && [lindex $bands end 2] eq $spans} {
        lset bands end 1 $band_high
      } else {
        lappend bands [list $band_low $band_high $spans]
      }
    }
    append text "    LAYER $name ;\n"
    foreach band $bands {
      lassign $band band_low band_high spans
      foreach span $spans {
        lassign $span from to
        if {$across eq "x"} {
          set rect [list $from $band_low $to $band_high]
        } else {
          set rect [list $band_low $from $band_high $to]
        }
        set microns [lmap value $rect { regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] {} }]
        append text "      RECT [join $microns { }] ;\n"
      }
    }
  }

  # Join the pins and the new blockage
  set obs_end [lsearch -exact -start $obs $lines "  END"]
  set handle [open $::env(VIEW_OUT) w]
  puts -nonewline $handle [join [concat [lrange $lines 0 $obs] [list [string trimright $text "\n"]] [lrange $lines $obs_end end]] "\n"]
  close $handle
  retitle $::env(VIEW_OUT) [list "# Veranda-LZD abstract of $design"]
  puts "views: wrote $::env(VIEW_OUT)"
  exit
}

# Extract the routed wires
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Flat constraints of one mode
# The file is read back in a mode of its own, and what the timer holds must equal what the original constraints gave.
if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  set source_sdc constraints/lzd_$mode.sdc
  set ::clock_tree_built 1
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]
  source $flow_dir/flatten_sdc.tcl
  set count [flat_sdc::write $source_sdc $::env(VIEW_OUT) "Veranda-LZD constraints, $mode mode, flat"]
  puts "views: $count commands of $mode written flat to $::env(VIEW_OUT)"
  write_sdc $logs/lzd_$mode.original.sdc
  read_sdc -mode flat $::env(VIEW_OUT)
  set_propagated_clock [all_clocks]
  write_sdc -mode flat $logs/lzd_$mode.flat.sdc
  set held {}
  foreach kind {original flat} {
    set handle [open $logs/lzd_$mode.$kind.sdc]
    lappend held [read $handle]
    close $handle
  }
  if {[lindex $held 0] ne [lindex $held 1]} {
    error "views: the flat constraints of $mode differ from the original, see $logs/lzd_$mode.*.sdc"
  }
  puts "views: the timer holds the same constraints of $mode from both files"
  exit
}

# Timing model of one corner
# The port drivers are left out, since write_timing_model would add the driver's delay to every arc. A port named
# in VIEW_FREE loses its case analysis, so that the model holds the paths of both of its values.
set model $::env(VIEW_MODEL)
set handle [open $::env(VIEW_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set freed {}
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} continue
  if {[regexp {^set_case_analysis [01] \[get_ports \{(\S+)\}\]$} $line -> port] && $port in $::env(VIEW_FREE)} {
    lappend freed $port
    continue
  }
  lappend kept $line
}
foreach port $::env(VIEW_FREE) {
  if {$port ni $freed} {
    error "views: $::env(VIEW_SDC) holds no case analysis of $port"
  }
}
set model_sdc $logs/lzd_${model}_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept "\n"]
close $handle
read_sdc $model_sdc
set_propagated_clock [all_clocks]
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $model $corner [worst_slack -max] [worst_slack -min]]

# Note the derates in the model's header
set notes {}
foreach line $kept {
  if {![string match "set_timing_derate *" $line]} continue
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay$} $line -> side value kind]} {
    dict set notes "$kind delays" $side $value
  } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay \[get_lib_cells \{([^\}]+)\}\]$} $line -> side value cells]} {
    set names [lmap cell $cells { regsub {^\*/} $cell {} }]
    dict set notes "cell delays of [join $names {, }]" $side $value
  } else {
    error "views: derate not understood: $line"
  }
}
set header [list "/* Veranda-LZD block $design, $model constraints, kit corner $corner, from the routed layout and its extracted wires."]
if {$::env(VIEW_FREE) ne ""} {
  lappend header "   Case analysis on [join $::env(VIEW_FREE) {, }] is left out, so both of its values are timed."
}
lappend header "   Derates taken from the constraints:"
dict for {what sides} $notes {
  lappend header "     $what: early [dict get $sides early], late [dict get $sides late]"
}
lappend header "   The SRAM macros ([join $macro_masters {, }]) have typical timing only, so their cell delays take the wider"
lappend header "   derate above at this corner too. */"
if {[string first "*/" [join [lrange $header 0 end-1] " "]] >= 0} {
  error "views: the Liberty header would end early"
}

write_timing_model -library_name ${design}_${model}_$corner $::env(VIEW_LIB)
retitle $::env(VIEW_LIB) $header
puts "views: wrote $::env(VIEW_LIB)"
if {$::env(VIEW_SPEF) ne ""} {
  write_spef $::env(VIEW_SPEF)
  puts "views: wrote $::env(VIEW_SPEF)"
}

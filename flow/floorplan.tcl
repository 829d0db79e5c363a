# Floorplan

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
source $flow_dir/read_design.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
puts "floorplan: linked [llength [$block getInsts]] instances"

# Describe the netlist for the floorplan script
set cell_area 0.0
set flops 0
set flop_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
      [$inst getName] [$master getName] $width $height]
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]
      && ![string match "u_tap.*" [$inst getName]]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
    set flop_growth [expr {$flop_growth + [ord::dbu_to_microns [$scan_master getWidth]] * $height - $width * $height}]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [format {{"name": "%s", "direction": "%s"}} [$bterm getName] [$bterm getIoType]]
}
set stats [open $out/netlist.json w]
puts $stats [format {{"cell_area": %.4f, "scan_flops": %d, "scan_growth": %.4f, "macros": [%s], "ports": [%s]}} \
  $cell_area $flops $flop_growth [join $macros ", "] [join $ports ", "]]
close $stats
puts [format "floorplan: cell area %.1f um2, %d flops to swap (+%.1f um2), %d macros" \
  $cell_area $flops $flop_growth [llength $macros]]

# Work out outline, macros and pins
exec python3 $flow_dir/floorplan.py $out/netlist.json $out/plan.json $out/plan.tcl >@ stdout 2>@ stderr
exec python3 $flow_dir/pins.py $out/netlist.json $out/plan.json $out/pins.tcl >@ stdout 2>@ stderr

# Make the outline and tracks
source $out/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place macros
# Each macro may move by part of a track so that its pins lie on the routing tracks, without which the router finds no access to them.
foreach {name x y orientation} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Place pins
source $out/pins.tcl

# Cut rows and place taps
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Fence the ring stages into the end regions
# Stage 1 sits by the west pins and stage 2 by the east pins, so that only the stage-to-stage wire crosses the row.
foreach {side box pattern} $ring_fences {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block ring_$side]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ring_$side]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "floorplan: no flops match $pattern"
  }
  puts "floorplan: $members flops fenced at the $side end"
}

# Keep cells out of the macro halos
foreach {name x y orientation} $macro_places {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
  set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# Build the power grid
source $flow_dir/pdn.tcl

# Save
write_db $out/$::env(DESIGN_NAME).floorplan.odb
write_def $out/$::env(DESIGN_NAME).floorplan.def
puts "floorplan: wrote $out/$::env(DESIGN_NAME).floorplan.odb"

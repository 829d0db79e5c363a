# Hand-off views of one corner

set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

# Read one corner only
# With both corners in one session the fast model takes the slow clock-to-output, which hides hold at the top.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  read_lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} $library_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FINAL_DB)

# Time the routed block
# The constraints come without set_driving_cell, which would otherwise add the port driver's delay to every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing model and parasitics
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
write_spef $out/${design}_$corner.spef
puts "views: wrote $out/${design}_$corner.lib"

# Write the abstract and constraints once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_sdc -map_hpins $out/$design.sdc
  puts "views: wrote $out/$design.lef and $out/$design.sdc"
}

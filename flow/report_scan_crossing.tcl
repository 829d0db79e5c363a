# Hold between apb_clk and core_clk in the scan modes at FF

set platform $::env(PLATFORM_DIR)
set out $::env(STAGE_DIR)

# Read the final layout with the fast corner alone, as sign-off times it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_*.lef]
}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FINAL_DB)
read_spef $::env(FAST_SPEF)

# Report the least hold slack of the register paths each way in each scan mode
set summary [open $out/scan_crossing.rpt w]
foreach mode {scan_shift scan_capture} {
  read_sdc constraints/lzd_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach {from to} {apb_clk core_clk core_clk apb_clk} {
    set paths [find_timing_paths -path_delay min -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins]]
    if {[llength $paths] == 0} {
      error "scan crossing: no hold path from $from to $to in $mode"
    }
    set path [lindex $paths 0]
    set line [format "%-12s %-8s to %-8s least hold slack %6.2f ps, %s to %s" $mode $from $to \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    puts "scan crossing: $line"
    puts $summary $line
  }
}
close $summary

# Synthesis of lzd with gatesyn

# inputs
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc $::env(SYNTH_SDC)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
puts "synth: $top from [llength $sources] sources into $out"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner cells of every Vt first, because the first library sets the units (ps, fF).
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
flow_source $platform/setRC.tcl

# Bar the tiny and fractional drives, and the flops without a scan twin. DFFHQx4 has Q where its scan twin has QN only.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register under its source name and polarity for the scan swap, the crossing checks and the equivalence proof.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv

# Count cells by Vt
set vt_counts [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr vt_counts $vt
    incr total
  }
}
set shares [open $out/vt.txt w]
dict for {vt count} $vt_counts {
  set line [format "%s %d cells, %.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  puts $shares $line
  puts "synth: $line"
}
close $shares
write_netlist -flat $out/$top.synth.v
puts "synth: wrote $out/$top.synth.v"

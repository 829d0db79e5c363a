# Final DEF and netlist

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/read_design.tcl
read_db $::env(ECO_DB)

# Check the finished layout
check_placement -verbose
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    error "final: the $net grid is not connected"
  }
}

# Write the views that sign-off and the GDS read
write_db $out/$::env(DESIGN_NAME).final.odb
write_def $out/$::env(DESIGN_NAME).final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R} \
  $out/$::env(DESIGN_NAME).final.v
puts "final: wrote $out/$::env(DESIGN_NAME).final.def"

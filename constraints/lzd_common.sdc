# Veranda-LZD timing constraints

# Each mode's file sets lzd_mode and sources this one.
if {![info exists lzd_mode]} {
  error "lzd_common.sdc: set lzd_mode before sourcing it"
}
if {$lzd_mode ni {func scan_shift scan_capture bist tap}} {
  error "lzd_common.sdc: unknown mode $lzd_mode"
}
set lzd_scan [expr {$lzd_mode in {scan_shift scan_capture}}]

# Output pin of one register, found by name
# Register outputs are searched rather than cells, because repair names new tie cells after the register they serve.
proc lzd_register_output {pattern} {
  set pins {}
  foreach pin [all_registers -output_pins] {
    if {[string match $pattern/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    error "lzd_common.sdc: $pattern gives [llength $pins] register outputs, not one"
  }
  return [lindex $pins 0]
}

# Hold a register's stored value constant; a QN pin carries the complement.
proc lzd_register_case {value pattern} {
  set pin [lzd_register_output $pattern]
  if {[regexp {QN$} [get_full_name $pin]]} {
    set value [expr {!$value}]
  }
  set_case_analysis $value $pin
}

# core_clk
# The tester runs the core at 100 MHz in both scan modes.
if {$lzd_scan} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]

# apb_clk
# In the scan modes apb_clk comes from the same tester waveform as core_clk, so paths and lockup latches between them are timed.
create_clock -name apb_clk -period 10000 -waveform {0 5000} [get_ports apb_clk]

# tck
create_clock -name tck -period 20000 -waveform {0 10000} [get_ports tck]

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# case analysis
set scan_enable [expr {$lzd_mode eq "scan_shift" ? 1 : 0}]
set test_mode [expr {$lzd_scan ? 1 : 0}]
# scan_en selects shift or capture paths
set_case_analysis $scan_enable [get_ports scan_en]
# test_mode is the SCAN_CFG bit of the TAP, a tck register that the tester sets once before scan
lzd_register_case $test_mode {u_tap.test_mode*}
if {$lzd_mode eq "bist"} {
  # The collars own the macros while BIST runs, so only the engine's paths to them are timed in this mode.
  lzd_register_case 1 {u_bist.bist_mode*}
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have typical timing only, so they take a wider derate at every corner.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports m_axis_*]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set tck_outside [at_mean_arrival tck]

set ring_in [get_ports {ring_in_data* ring_in_ctrl*}]
set ring_out [get_ports {ring_out_data* ring_out_ctrl*}]
set s_axis_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set s_axis_out [get_ports s_axis_tready]
set m_axis_in [get_ports m_axis_tready]
set m_axis_out [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]

if {$lzd_scan} {
  # The tester drives every core port at 40% of the scan period.
  set tester [expr {0.4 * $core_period}]
  set core_inputs [concat $ring_in $s_axis_in $m_axis_in $scan_in]
  set core_outputs [concat $ring_out $s_axis_out $m_axis_out $scan_out]
  set_input_delay {*}$core_outside -max $tester $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max $tester $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
} else {
  # ring
  set_input_delay {*}$core_outside -max 450 $ring_in
  set_input_delay {*}$core_outside -min 0 $ring_in
  set_output_delay {*}$core_outside -max 450 $ring_out
  set_output_delay {*}$core_outside -min 0 $ring_out

  # compressed input stream
  set_input_delay {*}$core_outside -max 400 $s_axis_in
  set_input_delay {*}$core_outside -min 0 $s_axis_in
  set_output_delay {*}$core_outside -max 400 $s_axis_out
  set_output_delay {*}$core_outside -min 0 $s_axis_out

  # output stream
  set_input_delay {*}$core_outside -max 550 $m_axis_in
  set_input_delay {*}$core_outside -min 0 $m_axis_in
  set_output_delay {*}$core_outside -max 550 $m_axis_out
  set_output_delay {*}$core_outside -min 0 $m_axis_out

  # scan ports
  # The chains stay in capture in these modes and the limits give the scan ports no budget here, so their paths keep only a bound of one core period and no hold check.
  set_input_delay {*}$core_outside 0 $scan_in
  set_output_delay {*}$core_outside 0 $scan_out
  set_max_delay $core_period -ignore_clock_latency -from $scan_in
  set_false_path -hold -from $scan_in
  set_max_delay $core_period -ignore_clock_latency -to $scan_out
  set_false_path -hold -to $scan_out
}

# APB
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_out [get_ports {apb_pready apb_prdata* apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# TAP
# trst_n takes a delay like the data pins, so its release is timed as recovery and removal at the TAP flops.
set tap_in [get_ports {tms tdi trst_n}]
set_input_delay {*}$tck_outside -max 8000 $tap_in
set_input_delay {*}$tck_outside -min 0 $tap_in
set_output_delay {*}$tck_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# asynchronous resets
# In the mission modes core_rst_n and apb_rst_n reach only the first stage of their reset synchronizers. In the scan modes test_mode bypasses the synchronizers and the tester holds each reset steady through a capture. Either way their paths are bounded by one period of the clock they enter, and hold is not checked.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# clock crossings
if {!$lzd_scan} {
  # The register request and acknowledge pass lzd_sync pairs, and the address, data and response are held stable while they are up. One core period bounds the skew across each bus.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
  # Hold is not checked across the asynchronous boundary.
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}
# The BIST start requests, the status request and their acknowledges pass lzd_sync pairs, and the TAP takes the held status snapshot only on a synchronized acknowledge. The faster period bounds each bus.
set tck_bound [expr {min($core_period, 20000)}]
set_max_delay $tck_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $tck_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

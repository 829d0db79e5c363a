# Veranda-LZD constraints, tap mode, flat

# core_clk
# The tester runs the core at 100 MHz in both scan modes.
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports {core_clk}]

# apb_clk
# In the scan modes apb_clk comes from the same tester waveform as core_clk, so paths and lockup latches between them are timed.
create_clock -name apb_clk -period 10000 -waveform {0 5000} [get_ports {apb_clk}]

# tck
create_clock -name tck -period 20000 -waveform {0 10000} [get_ports {tck}]

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# case analysis
# scan_en selects shift or capture paths
set_case_analysis 0 [get_ports {scan_en}]

# test_mode is the SCAN_CFG bit of the TAP, a tck register that the tester sets once before scan
set_case_analysis 1 [get_pins {u_tap.test_mode$_DFFE_PN0P_/QN}]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical timing only, so they take a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {m_axis_*}]

# port budgets
# ring
set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -max 450 [get_ports {ring_in_data* ring_in_ctrl*}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -min 0 [get_ports {ring_in_data* ring_in_ctrl*}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -max 450 [get_ports {ring_out_data* ring_out_ctrl*}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -min 0 [get_ports {ring_out_data* ring_out_ctrl*}]

# compressed input stream
set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -max 400 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -max 400 [get_ports {s_axis_tready}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -min 0 [get_ports {s_axis_tready}]

# output stream
set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -max 550 [get_ports {m_axis_tready}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -min 0 [get_ports {m_axis_tready}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -max 550 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]

# scan ports
# The chains stay in capture in these modes and the limits give the scan ports no budget here, so their paths keep only a bound of one core period and no hold check.
set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] 0 [get_ports {scan_en scan_in*}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] 0 [get_ports {scan_out*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_en scan_in*}]
set_false_path -hold -from [get_ports {scan_en scan_in*}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out*}]
set_false_path -hold -to [get_ports {scan_out*}]

# APB
set_input_delay -clock apb_clk -reference_pin [get_pins {u_apb.u_reset_sync.stage2_q$_DFF_P_/CLK}] -max 4000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set_input_delay -clock apb_clk -reference_pin [get_pins {u_apb.u_reset_sync.stage2_q$_DFF_P_/CLK}] -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set_output_delay -clock apb_clk -reference_pin [get_pins {u_apb.u_reset_sync.stage2_q$_DFF_P_/CLK}] -max 4000 [get_ports {apb_pready apb_prdata* apb_pslverr}]
set_output_delay -clock apb_clk -reference_pin [get_pins {u_apb.u_reset_sync.stage2_q$_DFF_P_/CLK}] -min 0 [get_ports {apb_pready apb_prdata* apb_pslverr}]

# TAP
# trst_n takes a delay like the data pins, so its release is timed as recovery and removal at the TAP flops.
set_input_delay -clock tck -reference_pin [get_pins {u_tap.dr_shift[56]$_DFFE_PP_/CLK}] -max 8000 [get_ports {tms tdi trst_n}]
set_input_delay -clock tck -reference_pin [get_pins {u_tap.dr_shift[56]$_DFFE_PP_/CLK}] -min 0 [get_ports {tms tdi trst_n}]
set_output_delay -clock tck -reference_pin [get_pins {u_tap.dr_shift[56]$_DFFE_PP_/CLK}] -max 8000 [get_ports {tdo}]
set_output_delay -clock tck -reference_pin [get_pins {u_tap.dr_shift[56]$_DFFE_PP_/CLK}] -min 0 [get_ports {tdo}]

# asynchronous resets
# In the mission modes core_rst_n and apb_rst_n reach only the first stage of their reset synchronizers. In the scan modes test_mode bypasses the synchronizers and the tester holds each reset steady through a capture. Either way their paths are bounded by one period of the clock they enter, and hold is not checked.
set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.g_entry_bank[3].g_entry[2].row_q[3]$_DFFE_PP_/CLK}] 0 [get_ports {core_rst_n}]
set_input_delay -clock apb_clk -reference_pin [get_pins {u_apb.u_reset_sync.stage2_q$_DFF_P_/CLK}] 0 [get_ports {apb_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {apb_rst_n}]
set_false_path -hold -from [get_ports {apb_rst_n}]

# clock crossings
# The register request and acknowledge pass lzd_sync pairs, and the address, data and response are held stable while they are up. One core period bounds the skew across each bus.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {apb_clk}] -to [get_clocks {core_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {apb_clk}]

# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks {apb_clk}] -to [get_clocks {core_clk}]
set_false_path -hold -from [get_clocks {core_clk}] -to [get_clocks {apb_clk}]

# The BIST start requests, the status request and their acknowledges pass lzd_sync pairs, and the TAP takes the held status snapshot only on a synchronized acknowledge. The faster period bounds each bus.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {tck}] -to [get_clocks {core_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {tck}]

# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks {tck}] -to [get_clocks {core_clk}]
set_false_path -hold -from [get_clocks {core_clk}] -to [get_clocks {tck}]

rtl/lzd_pkg.sv
tb/macros/fakeram_256x128.sv
rtl/lzd_sram_sp256x128.sv
rtl/lzd_history.sv
rtl/lzd_merge.sv
rtl/lzd_replay.sv
rtl/lzd_copy.sv
tb/unit/copy_tb.sv
rtl/lzd_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv

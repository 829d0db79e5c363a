rtl/lzd_sync.sv
rtl/lzd_bist.sv
rtl/lzd_sram_sp256x128.sv
rtl/lzd_sram_rf128x64.sv
rtl/lzd_sram_rf64x64.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
tb/unit/bist_tb.sv
rtl/lzd_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv

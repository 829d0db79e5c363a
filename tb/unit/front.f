rtl/lzd_pkg.sv
rtl/lzd_sram_rf64x64.sv
rtl/lzd_sram_rf128x64.sv
tb/macros/fakeregfile_64x64.sv
tb/macros/fakeregfile_128x64.sv
rtl/lzd_in_buf.sv
rtl/lzd_parser.sv
rtl/lzd_desc_fifo.sv
tb/unit/front_tb.sv
rtl/lzd_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv

rtl/lzd_pkg.sv
rtl/lzd_sync.sv
rtl/lzd_tap.sv
tb/unit/tap_tb.sv

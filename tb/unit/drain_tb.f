rtl/lzd_drain.sv
tb/unit/drain_tb.sv

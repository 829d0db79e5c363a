rtl/lzd_ring.sv
tb/unit/ring_tb.sv

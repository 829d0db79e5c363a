rtl/lzd_drain.sv
tb/unit/drain_tb.sv
rtl/lzd_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv

rtl/lzd_pkg.sv
rtl/lzd_sync.sv
rtl/lzd_reset_sync.sv
rtl/lzd_apb.sv
rtl/lzd_regs.sv
tb/unit/regs_tb.sv
tb/cells/INVx1_ASAP7_75t_R.sv
tb/cells/AOI22x1_ASAP7_75t_R.sv
rtl/lzd_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv

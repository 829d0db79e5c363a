# Veranda-LZD settings from the clock tree on
# These stay out of config.mk, whose hash would otherwise rerun synthesis and placement for each change here.

# clock tree
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
# Sign-off holds port registers to 30 ps of the mean arrival.
export CTS_MAX_SKEW = 25
export CTS_MAX_SLEW = 50

# timing repair
export SETUP_MARGIN = 10
export HOLD_MARGIN = 15
# Sign-off's extraction read rebuffered high-fanout nets up to 8% over the 320 ps slew limit where the flow's had them under it.
export SLEW_MARGIN = 25

# routing
# M2 to M4 keep the platform's reserve of a quarter of their global capacity. M5 to M7 keep a tenth, because at a quarter the ring's 576 wires over the history row overflowed M6 on 725 gcell edges.
export ROUTE_ADJUSTMENT_LOWER = 0.25
export ROUTE_ADJUSTMENT_UPPER = 0.10
export ROUTE_TIME_LIMIT = 5400
# Each Vt in use needs its own fillers, since rows take the implant of their cells.
export FILL_CELLS = $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# repair on the routed layout
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

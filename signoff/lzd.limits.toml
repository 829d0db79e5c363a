# Veranda-LZD decompressor block: limits from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed instances; the bar is twice that
cells = 100000

# Static IR drop: 3% per rail at 1.25 times the higher of sustained-decode
# and scan-shift power. Drop scales with current, so at the workload's own
# power the bar is 3% / 1.25.
[limits]
ir_drop_pct = 2.4

# Signals use M1 to M7; the bump grid owns the layers above
[routing]
top_layer = "M7"

# Macro power for IR analysis, every macro active during sustained decode
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5 }

# core_clk: 1.0 GHz in mission, BIST and TAP access, 100 MHz in scan
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist", "tap"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# apb_clk: 100 MHz in every mode
[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# tck: 50 MHz in every mode
[[timing.clock]]
name = ["tck"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# Any other clock the constraints create
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Result ring from and to the adjacent tiles
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Compressed input stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Output stream to a distant fabric port
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
load_ff = 10.0

# Scan ports, and the functional ports while the tester drives them
[[timing.port]]
name = ["scan_*", "ring_in_*", "ring_out_*", "s_axis_*", "m_axis_*"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# APB on its own clock
[[timing.port]]
name = ["apb_p*"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# TAP data and mode pins, and the TAP reset where its release is timed
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "scan_shift", "scan_capture", "bist", "tap"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drive and load of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained 3:1 decode: 24 output bytes per cycle at 32 copy lanes,
# scaled with the lane count
[[goal]]
figure = "output_bytes_per_cycle_at_32_lanes"
value = "bench_output_bytes_per_cycle * 32 / bench_copy_lanes"
min = 24.0

# Outline fixed at RTL freeze: 1.6:1 at 52% utilization of the frozen
# design gives a die of 281.772 x 177.930 um. Later changes fit inside it.
[[goal]]
figure = "die_area_um2"
max = 50136.0

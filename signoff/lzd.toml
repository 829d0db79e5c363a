# Veranda-LZD sign-off configuration

include = "signoff/lzd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lzd.synth.v"
def = "build/flow/final/lzd.final.def"
gds = "build/flow/final/lzd.final.gds"

# Macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lzd_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lzd_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/lzd_scan_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lzd_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/lzd_tap.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; scan_out is tied low in the RTL"

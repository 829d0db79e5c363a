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

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of a chain segment for half a cycle where the chain passes from one clock to another"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the two byte-offset address bits select nothing, and the only writable bits are the write-one-to-act bits 0 (error clear, BIST start) and 3 (BIST refusal clear); synthesis removes the front end's copies of the other bits"

# Crossings: two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "APB request level of the four-phase handshake into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "acknowledge level of the four-phase handshake back to apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_q"]
reason = "core reset state, seen by the APB front end to refuse accesses"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_req", "u_tap.status_req"]
reason = "BIST start request levels and the status snapshot request from the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.u_tap_sync0.stage2_q", "u_bist.u_tap_sync1.stage2_q", "u_bist.tap_status_ack"]
reason = "BIST start acknowledges and the status snapshot acknowledge back to tck"

# Crossings: held data qualified by a synchronized level
[[crossing]]
scheme = "qualified"
from = ["u_apb.addr", "u_apb.write", "u_apb.wdata", "u_apb.strb"]
reason = "held by the APB front end while the request is high, sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.slverr"]
reason = "held by the register file while the acknowledge is high, taken after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist.tap_status_hold"]
reason = "BIST status snapshot, held by the core from one request to the next, copied on tck only once its acknowledge is synchronized"

# Crossings: static configuration
# u_tap.test_mode (the SCAN_CFG bit, a tck register) has no entry: every mode's constraints hold it constant by case
# analysis (0 in func, bist and tap, 1 in the scan modes), so no mode has a crossing from it for an entry to match.

# Crossings: resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func", "bist", "tap"]
reason = "asynchronous resets, each through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset directly"

# Committed hand-off views
[[rebuilt]]
committed = "views/lzd.lef"
built = "build/views/lzd.lef"

[[rebuilt]]
committed = "views/lzd_func_SS.lib"
built = "build/views/lzd_func_SS.lib"

[[rebuilt]]
committed = "views/lzd_func_FF.lib"
built = "build/views/lzd_func_FF.lib"

[[rebuilt]]
committed = "views/lzd_scan_SS.lib"
built = "build/views/lzd_scan_SS.lib"

[[rebuilt]]
committed = "views/lzd_scan_FF.lib"
built = "build/views/lzd_scan_FF.lib"

[[rebuilt]]
committed = "views/sdc/lzd_func.sdc"
built = "build/views/sdc/lzd_func.sdc"

[[rebuilt]]
committed = "views/sdc/lzd_scan_shift.sdc"
built = "build/views/sdc/lzd_scan_shift.sdc"

[[rebuilt]]
committed = "views/sdc/lzd_scan_capture.sdc"
built = "build/views/sdc/lzd_scan_capture.sdc"

[[rebuilt]]
committed = "views/sdc/lzd_bist.sdc"
built = "build/views/sdc/lzd_bist.sdc"

[[rebuilt]]
committed = "views/sdc/lzd_tap.sdc"
built = "build/views/sdc/lzd_tap.sdc"

[[rebuilt]]
committed = "views/lzd.stil"
built = "build/views/lzd.stil"

[[rebuilt]]
committed = "views/chains.rst"
built = "build/views/chains.rst"

# Faults special to this block
[[fault]]
name = "ring_ctrl_swap"
patch = "tests/cases/faults/ring_ctrl_swap.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "replay_in_flight"
patch = "tests/cases/faults/replay_in_flight.patch"
fails = "bench:run/test=hazards+packing,seed=8"

[[fault]]
name = "bist_second_failure_history"
patch = "tests/cases/faults/bist_second_failure_history.patch"
fails = "bench"

[[fault]]
name = "bist_second_failure_input"
patch = "tests/cases/faults/bist_second_failure_input.patch"
command = "make BUILD=fault-build NUM_CORES=1 SIM_THREADS=1 NETLIST=fault-build/flow/synth/lzd.synth.v synth check-bist-netlist"
says = "BIST_FAIL_ADDR 11 after the APB start reads 00000001"

[[fault]]
name = "parser_offset_range"
patch = "tests/cases/faults/parser_offset_range.patch"
fails = "bench:run/test=errors+abort_reuse,seed=4"

[[fault]]
name = "drain_last_keep"
patch = "tests/cases/faults/drain_last_keep.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "merge_early_flush"
patch = "tests/cases/faults/merge_early_flush.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "copy_short_period"
patch = "tests/cases/faults/copy_short_period.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "credit_reserve"
patch = "tests/cases/faults/credit_reserve.patch"
fails = "bench:run/test=hazards+packing,seed=8"

[[fault]]
name = "tap_bist_ctrl_decode"
patch = "tests/cases/faults/tap_bist_ctrl_decode.patch"
fails = "bench:run/test=regs+tap_doc,seed=6"

[[fault]]
name = "error_clear_strobe"
patch = "tests/cases/faults/error_clear_strobe.patch"
fails = "bench:run/test=regs+tap_doc,seed=6"

[[fault]]
name = "reset_bypass_inverted"
patch = "tests/cases/faults/reset_bypass_inverted.patch"
fails = "bench:run/test=resets+cut_block+regs_reset_read,seed=5"

[[fault]]
name = "read_data_reload"
patch = "tests/cases/faults/read_data_reload.patch"
fails = "bench:run/test=resets+cut_block+regs_reset_read,seed=5"

[[fault]]
name = "tap_status_toggle"
patch = "tests/cases/faults/tap_status_toggle.patch"
fails = "bench:run/test=bist+bist_beat+tap_status_stopped+tap_bist_close,seed=7"

[[fault]]
name = "chain_order"
build = "python3 tests/cases/faults/chain_order.py build/flow/final/lzd.final.v --library-cache fault-build/check/library.json"
needs = ["build/flow/final/lzd.final.v"]
command = "make BUILD=fault-build NETLIST=build/flow/final/lzd.final.v check-chains"
says = "not its second stage"

# bench targets

BENCH_DIR := $(BUILD)/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/lzd_tb
BENCH_PERIOD ?= 1.0
BENCH_TIMEOUT ?= 120
BENCH_JOBS ?= 4

# Runs are named as sign-off names them, by their plusargs without the plus and joined by commas.
# The first two bist_stuck runs each add a coupling fault whose victim row lies below its aggressor
# row. Only down(r0,w1) finds the rising fault (couple_value=1) and only down(r1,w0) the falling one.
# Every ascending element writes the victim before the aggressor, and the aggressor's transition
# forces the value that the element already wrote there, so a BIST that runs these two elements
# upwards misses both faults. The last bist_stuck run starts every flop at 1, so that its first test,
# tap_powerup, finds each synchronizer without a reset with both stages high.
BENCH_RUNS ?= \
  test=workload \
  test=random,seed=1 \
  test=random+replay_slots,seed=2 \
  test=stalls+parser_steps,seed=3 \
  test=errors+abort_reuse,seed=4 \
  test=resets+cut_block+regs_reset_read,seed=5 \
  test=regs+tap_doc,seed=6 \
  test=bist+bist_beat+tap_status_stopped+tap_bist_close,seed=7 \
  test=bist_stuck,stuck_macro=lzd_tb.dut.u_history.u_set1_bank2.u_macro,stuck_bit=77,stuck_value=1,stuck_row=167,couple_macro=lzd_tb.dut.u_in_buf.u_ram0.u_macro,couple_bit=41,couple_value=1,couple_aggressor=50,couple_victim=19 \
  test=bist_stuck,stuck_macro=lzd_tb.dut.u_desc_fifo.u_ram1.u_macro,stuck_bit=5,stuck_value=0,stuck_row=85,couple_macro=lzd_tb.dut.u_history.u_set0_bank3.u_macro,couple_bit=100,couple_value=0,couple_aggressor=201,couple_victim=58 \
  test=tap_powerup+bist_stuck,stuck_macro=lzd_tb.dut.u_history.u_set0_bank1.u_macro,stuck_bit=9,stuck_value=1,verilator+rand+reset+1 \
  test=hazards+packing,seed=8

BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := $(wildcard tb/macros/*.sv tb/cells/*.sv)
BENCH_TB := tb/lzd_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lzd_tb \
	  -Itb -j $(BENCH_JOBS) --Mdir $(BENCH_OBJ) -o lzd_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@echo "bench built: $(BENCH_BIN)"

# Run one bench run by name and judge it as sign-off does. Lines that start
# with a dash are the simulator's own report and are not judged.
define bench_run
name="$(1)"; \
args="+$$(echo "$$name" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
log="$(BENCH_DIR)/$$(echo "$$name" | tr '=,/' '-_.').log"; \
start=$$(date +%s%N); \
timeout $(BENCH_TIMEOUT) $(BENCH_BIN) $$args > "$$log" 2>&1; \
code=$$?; \
seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
last=$$(grep -v '^- ' "$$log" | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
   && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$$log"; then \
  printf 'PASS  %-60s %6.2f s\n' "$$name" "$$seconds"; \
else \
  printf 'FAIL  %-60s %6.2f s  exit %s\n' "$$name" "$$seconds" "$$code"; \
  grep -m 3 -e 'BENCH FAIL' -e '%Error' "$$log" | sed 's/^/      /'; \
  echo "      log: $$log"; \
  failed=$$((failed + 1)); \
fi; \
grep '^FIGURE' "$$log" | sed 's/^/      /' || true
endef

.PHONY: bench bench-build bench-one
bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@failed=0; total=0; begin=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  total=$$((total + 1)); \
	  $(call bench_run,$$run); \
	done; \
	echo "bench: $$((total - failed)) of $$total runs passed in $$(awk "BEGIN { print ($$(date +%s%N) - $$begin) / 1e9 }") s"; \
	[ $$failed -eq 0 ]

# TEST is a run name or the test plusarg alone (make bench-one TEST=stalls)
bench-one: $(BENCH_BIN)
	@failed=0; run=''; \
	for candidate in $(BENCH_RUNS); do \
	  case "$$candidate" in "$(TEST)"|"test=$(TEST)"|"test=$(TEST),"*) run=$$candidate; break;; esac; \
	done; \
	[ -n "$$run" ] || run='test=$(TEST)'; \
	$(call bench_run,$$run); \
	[ $$failed -eq 0 ]

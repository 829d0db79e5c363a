#!/usr/bin/env bash
# Run the unit benches of the wrappers, ring, drain and BIST engine
set -u -o pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
work=${UNIT_WORK:-build/unit}
mkdir -p "$work"
misses=()

# Build one bench
build() {
  local bench=$1
  echo "build $bench"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$bench" \
      -Mdir "$work/$bench" -f "tb/unit/$bench.f" > "$work/$bench.build.log" 2>&1; then
    echo "MISS $bench: build failed, see $work/$bench.build.log"
    misses+=("$bench build")
    return 1
  fi
}

# Run one bench with its plusargs
run() {
  local bench=$1
  shift
  local name="$bench $*"
  local log="$work/$bench.$(echo "$*" | tr -c 'A-Za-z0-9_.=\n' '_').log"
  echo "run  $name"
  if [ ! -x "$work/$bench/V$bench" ]; then
    echo "MISS $name: no executable"
    misses+=("$name")
    return
  fi
  timeout 120 "$work/$bench/V$bench" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "MISS $name: status $status, see $log"
    grep "BENCH FAIL" "$log" | head -n 5
    misses+=("$name")
  fi
}

# Run one bench that must report a failure
run_expect_fail() {
  local bench=$1
  shift
  local name="$bench $* (must fail)"
  local log="$work/$bench.$(echo "$*" | tr -c 'A-Za-z0-9_.=\n' '_').log"
  echo "run  $name"
  timeout 120 "$work/$bench/V$bench" "$@" > "$log" 2>&1
  if ! grep -q "BENCH FAIL" "$log"; then
    echo "MISS $name: no failure reported, see $log"
    misses+=("$name")
  fi
}

build misc_tb && run misc_tb

build ring_tb && run ring_tb

build macro_tb && {
  run macro_tb
  run macro_tb +macro_random_init
  run_expect_fail macro_tb +stuck_macro=macro_tb.u_ram +stuck_bit=100 +stuck_value=1
  run_expect_fail macro_tb +stuck_macro=macro_tb.u_rf64 +stuck_bit=2 +stuck_value=0 +stuck_row=3
}

build collar_tb && {
  run collar_tb
  run collar_tb +stuck_macro=collar_tb.u_sp.u_macro +stuck_bit=5 +stuck_value=1
  run collar_tb +stuck_macro=collar_tb.u_sp.u_macro +stuck_bit=127 +stuck_value=0 +stuck_row=200
  run collar_tb +stuck_macro=collar_tb.u_rf128.u_macro +stuck_bit=63 +stuck_value=1 +stuck_row=100
  run collar_tb +stuck_macro=collar_tb.u_rf128.u_macro +stuck_bit=9 +stuck_value=0
  run collar_tb +stuck_macro=collar_tb.u_rf64.u_macro +stuck_bit=0 +stuck_value=0 +stuck_row=63
  run collar_tb +stuck_macro=collar_tb.u_rf64.u_macro +stuck_bit=40 +stuck_value=1 +stuck_row=17
}

build drain_tb && {
  run drain_tb
  run drain_tb +ready_percent=90
  run drain_tb +ready_percent=50
  run drain_tb +ready_percent=10
}

build bist_tb && {
  run bist_tb
  run bist_tb +stuck_macro=bist_tb.g_history[5].u_sram.u_macro +stuck_bit=77 +stuck_value=1 +stuck_row=201
  run bist_tb +stuck_macro=bist_tb.g_history[0].u_sram.u_macro +stuck_bit=0 +stuck_value=0
  run bist_tb +stuck_macro=bist_tb.g_desc[1].u_sram.u_macro +stuck_bit=3 +stuck_value=0 +stuck_row=127
  run bist_tb +stuck_macro=bist_tb.g_in[0].u_sram.u_macro +stuck_bit=60 +stuck_value=1
  run bist_tb +stuck_macro=bist_tb.g_in[1].u_sram.u_macro +stuck_bit=31 +stuck_value=0 +stuck_row=63
}

if [ ${#misses[@]} -ne 0 ]; then
  echo "UNIT FAIL: ${#misses[@]} misses"
  printf '  %s\n' "${misses[@]}"
  exit 1
fi
echo "UNIT PASS"

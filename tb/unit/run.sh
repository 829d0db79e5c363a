#!/usr/bin/env bash
# Unit benches of the wrappers, ring, drain and BIST engine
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

build misc_tb && run misc_tb

build collar_tb && {
  run collar_tb
  run collar_tb +stuck_macro=collar_tb.u_sp.u_macro +stuck_bit=5 +stuck_value=1
  run collar_tb +stuck_macro=collar_tb.u_sp.u_macro +stuck_bit=127 +stuck_value=0 +stuck_row=200
  run collar_tb +stuck_macro=collar_tb.u_rf128.u_macro +stuck_bit=63 +stuck_value=1 +stuck_row=100
  run collar_tb +stuck_macro=collar_tb.u_rf128.u_macro +stuck_bit=9 +stuck_value=0
  run collar_tb +stuck_macro=collar_tb.u_rf64.u_macro +stuck_bit=0 +stuck_value=0 +stuck_row=63
  run collar_tb +stuck_macro=collar_tb.u_rf64.u_macro +stuck_bit=40 +stuck_value=1 +stuck_row=17
}

if [ ${#misses[@]} -ne 0 ]; then
  echo "UNIT FAIL: ${#misses[@]} misses"
  printf '  %s\n' "${misses[@]}"
  exit 1
fi
echo "UNIT PASS"

#!/usr/bin/env bash
# Copy subsystem unit bench: copy engine, replay queue, merge buffer and history
set -u -o pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
work=${COPY_WORK:-build/copy/bench}
seeds=${COPY_SEEDS:-"1 2 3"}
mkdir -p "$work"
misses=()

# Check the tools and data
for tool in verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "COPY FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -f tests/cases/corpus/blocks.memh ] || [ ! -f tests/cases/corpus/index.memh ]; then
  echo "COPY FAIL: tests/cases/corpus is missing"
  exit 1
fi

# Lint the RTL
echo "lint copy subsystem"
lint_log="$work/lint.log"
if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lzd_copy rtl/lzd_pkg.sv rtl/lzd_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/lzd_replay.sv rtl/lzd_copy.sv > "$lint_log" 2>&1; then
  echo "MISS lint lzd_copy, see $lint_log"
  misses+=("lint lzd_copy")
fi
for top in lzd_merge lzd_history; do
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" rtl/lzd_pkg.sv rtl/lzd_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeram_256x128.sv rtl/lzd_sram_sp256x128.sv "rtl/$top.sv" >> "$lint_log" 2>&1; then
    echo "MISS lint $top, see $lint_log"
    misses+=("lint $top")
  fi
done

# Build the bench
echo "build copy_tb"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module copy_tb -Mdir "$work/obj" -f tb/unit/copy.f > "$work/build.log" 2>&1; then
  echo "COPY FAIL: build failed, see $work/build.log"
  exit 1
fi

# Build the bench again with 16 lanes, the smallest width the design allows
echo "build copy_tb with 16 lanes"
mkdir -p "$work/lanes16"
sed 's/parameter int COPY_LANES = [0-9]*;/parameter int COPY_LANES = 16;/' rtl/lzd_pkg.sv > "$work/lanes16/lzd_pkg.sv"
if ! grep -q "COPY_LANES = 16;" "$work/lanes16/lzd_pkg.sv"; then
  echo "COPY FAIL: COPY_LANES not found in rtl/lzd_pkg.sv"
  exit 1
fi
sed "s#rtl/lzd_pkg.sv#$work/lanes16/lzd_pkg.sv#" tb/unit/copy.f > "$work/lanes16/copy.f"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module copy_tb -Mdir "$work/lanes16/obj" -f "$work/lanes16/copy.f" > "$work/lanes16/build.log" 2>&1; then
  echo "COPY FAIL: build with 16 lanes failed, see $work/lanes16/build.log"
  exit 1
fi

# Run one bench binary and judge its log
run() {
  local name=$1
  local binary=$2
  local seed=$3
  local log="$work/$name.log"
  echo "run  $name"
  timeout 300 "$binary" "+verilator+seed+$seed" > "$log" 2>&1
  local status=$?
  grep "^test .* cycles\|^FIGURE" "$log" | sed 's/^/  /'
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "MISS $name: status $status, see $log"
    grep "BENCH FAIL" "$log" | head -n 5
    misses+=("$name")
  fi
}

# Run every test with each seed, and once with 16 lanes
for seed in $seeds; do
  run "seed$seed" "$work/obj/Vcopy_tb" "$seed"
done
run "lanes16" "$work/lanes16/obj/Vcopy_tb" 1

if [ ${#misses[@]} -ne 0 ]; then
  echo "COPY FAIL: ${misses[*]}"
  exit 1
fi
echo "COPY PASS"

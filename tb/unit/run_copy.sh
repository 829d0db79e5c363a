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
if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lzd_copy rtl/lzd_pkg.sv rtl/lzd_replay.sv rtl/lzd_copy.sv > "$lint_log" 2>&1; then
  echo "MISS lint lzd_copy, see $lint_log"
  misses+=("lint lzd_copy")
fi
for top in lzd_merge lzd_history; do
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" rtl/lzd_pkg.sv tb/macros/fakeram_256x128.sv rtl/lzd_sram_sp256x128.sv "rtl/$top.sv" >> "$lint_log" 2>&1; then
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

# Run every test with each seed
for seed in $seeds; do
  log="$work/seed$seed.log"
  echo "run  copy_tb seed $seed"
  timeout 300 "$work/obj/Vcopy_tb" "+verilator+seed+$seed" > "$log" 2>&1
  status=$?
  grep "^test .* cycles\|^FIGURE" "$log" | sed 's/^/  /'
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "MISS seed $seed: status $status, see $log"
    grep "BENCH FAIL" "$log" | head -n 5
    misses+=("seed $seed")
  fi
done

if [ ${#misses[@]} -ne 0 ]; then
  echo "COPY FAIL: ${misses[*]}"
  exit 1
fi
echo "COPY PASS"

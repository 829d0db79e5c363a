#!/usr/bin/env bash
# Register path and TAP unit benches
#
# Usage: tb/unit/run_regs.sh [bench ...]   (default: regs_tb tap_tb)
# Run from the repository root. Exits non-zero if any bench fails to build, run or pass.

set -u

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(regs_tb tap_tb)
fi

work=${REGS_WORK:-build/regs}
time_limit=600

# check the simulator
if ! command -v verilator >/dev/null 2>&1; then
  echo "run_regs: verilator not found" >&2
  exit 2
fi

mkdir -p "$work"
failed=()

for bench in "${benches[@]}"; do
  list=tb/unit/$bench.f
  dir=$work/$bench
  log=$dir/run.log

  if [ ! -f "$list" ]; then
    echo "run_regs: $bench: missing $list"
    failed+=("$bench")
    continue
  fi

  # build
  echo "run_regs: $bench: building"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
      --top-module "$bench" -Mdir "$dir" -f "$list" >"$dir/build.log" 2>&1; then
    echo "run_regs: $bench: build failed, see $dir/build.log"
    tail -n 20 "$dir/build.log"
    failed+=("$bench")
    continue
  fi

  # run
  echo "run_regs: $bench: running"
  timeout "$time_limit" "$dir/V$bench" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    echo "run_regs: $bench: exit status $status"
    failed+=("$bench")
  elif grep -q "BENCH FAIL" "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "run_regs: $bench: BENCH PASS is not the last line"
    failed+=("$bench")
  else
    echo "run_regs: $bench: passed"
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "run_regs: failed: ${failed[*]}"
  exit 1
fi
echo "run_regs: all passed: ${benches[*]}"

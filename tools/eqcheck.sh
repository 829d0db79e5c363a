#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

work=$(realpath "$STAGE_DIR")
inputs=$work/in
platform=$PLATFORM_DIR
rm -rf "$inputs"
mkdir -p "$inputs/lib"

# Copy the libraries below the working folder
echo "eqcheck: copying libraries"
libs=()
for vt in $ASAP7_USE_VT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      cp "$file" "$inputs/lib/"
      libs+=("in/lib/$(basename "$file")")
    done
  done
done
for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
  cp "$platform/lib/NLDM/$macro.lib" "$inputs/lib/"
  libs+=("in/lib/$macro.lib")
done

# Write the reference without the scan outputs
echo "eqcheck: writing the reference of the RTL"
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$work/$lib"); done
gatesyn ref --top "$DESIGN_NAME" "${lib_flags[@]}" --remove-port scan_out \
  -o "$inputs/ref.v" --findings "$inputs/ref.found" $DESIGN_SOURCES
cp -r "$SYNTH_DIR/stages" "$inputs/stages"

# Let an x of the RTL take any value where the reference's findings name one, as out-of-range reads do
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$inputs/ref.found"; then
  golden_x=dont_care
  echo "eqcheck: the RTL holds x or undriven values, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$inputs/ref.found" | sed 's/^/eqcheck:   /'
fi

# Take the scan outputs off copies of the synthesized and placed netlists
strip_scan_out() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
if not re.search(r"\bscan_out\b", head):
    sys.exit(f"eqcheck: {sys.argv[1]} has no scan_out port")
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body)
if count != 1:
    sys.exit(f"eqcheck: no declaration of scan_out in {sys.argv[1]}")
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
}
echo "eqcheck: copying the netlists without scan_out"
strip_scan_out "$SYNTH_DIR/$DESIGN_NAME.synth.v" "$inputs/synth.v"
strip_scan_out "$PLACE_NETLIST" "$inputs/place.v"

# Jobs
# The placed netlist is proved against the synthesized one, and that one against the RTL. Both proofs pass through the same synthesized netlist, so together they prove the placed netlist against the RTL, and each stays quick where timing repair has rebuilt logic.
lib_list=$(printf "'%s', " "${libs[@]}")
write_job() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - $2
  - $3
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $4
coarse_cells: $5
clock: [core_clk, apb_clk, tck]
control_rule: off
constants: {scan_en: 0}
threads: $NUM_CORES
budget_wall_s: $EQUIV_BUDGET
report_json: $1.json
log_file: $1.checker.log
JOB
  if [ -n "$6" ]; then
    echo "hints: ['$6']" >> "$work/$1.yaml"
  fi
}
write_job rtl_synth "['in/ref.v', 'in/ref.v.boxes']" "['in/synth.v', 'in/ref.v.boxes']" "$golden_x" true in/stages
write_job synth_place "'in/synth.v'" "'in/place.v'" free false ""

# Prove
cd "$work"
for job in rtl_synth synth_place; do
  echo "eqcheck: proving $job"
  rm -f "$job.json" "$job.checker.log"
  status=0
  eqcheck --config "$job.yaml" || status=$?
  echo "eqcheck: $job exit $status"
  if [ "$status" -ne 0 ]; then
    exit "$status"
  fi
done
echo "eqcheck: the placed netlist equals the RTL"

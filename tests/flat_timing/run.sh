#!/usr/bin/env bash
# flat timing of the top with its eight lanes in sta, in every mode and corner; exits nonzero on a
# negative slack, on anything it cannot read, and unless every bad case in tests/cases fails
set -u
cd "$(dirname "$0")/../.."
source tests/lib/bad_case.sh

# each level's sign-off output, or its files one by one
if [[ -z ${MCS_NETLIST:-} && -z ${MCS_OUT:-} ]] || [[ -z ${LANE_NETLIST:-} && -z ${LANE_OUT:-} ]]; then
  echo "FLAT TIMING FAIL: name MCS_OUT and LANE_OUT, the levels' sign-off output folders"
  exit 2
fi
export MCS_NETLIST=${MCS_NETLIST:-$MCS_OUT/layout/final.v}
export LANE_NETLIST=${LANE_NETLIST:-$LANE_OUT/layout/final.v}
export MCS_SPEF=${MCS_SPEF:-${MCS_OUT:-}/parasitics/CORNER.spef}
export LANE_SPEF=${LANE_SPEF:-${LANE_OUT:-}/parasitics/CORNER.spef}
out=${FLAT_TIMING_DIR:-build/flat_timing}
mkdir -p "$out"

run_mode() {
  FLAT_MODE=$1 sta -threads 4 -no_init -no_splash -exit tests/flat_timing/flat_timing.tcl
}

status=0
for mode in ${FLAT_MODES-func shift}; do
  start=$(date +%s)
  run_mode "$mode" > "$out/$mode.log" 2>&1
  grep -E '^(PASS|FAIL|problem|link|parasitics)' "$out/$mode.log"
  if grep -q "^FLAT TIMING PASS $mode" "$out/$mode.log"; then
    echo "$(grep '^FLAT TIMING' "$out/$mode.log"), $(( $(date +%s) - start )) s"
  else
    grep '^FLAT TIMING' "$out/$mode.log" || tail -n 10 "$out/$mode.log"
    echo "FLAT TIMING FAIL $mode"
    status=1
  fi
done

# bad cases in the functional mode: a constraint file read after the mode's, or other inputs
for case in tests/cases/flat_timing_*.sdc tests/cases/flat_timing_*.env; do
  [[ -f $case ]] || continue
  name=$(basename "${case%.*}")
  if [[ $case == *.sdc ]]; then
    bad_case "$name" "FLAT TIMING" "$out/$name.log" env FLAT_EXTRA_SDC="$case" FLAT_MODE=func \
      sta -threads 4 -no_init -no_splash -exit tests/flat_timing/flat_timing.tcl || status=1
  else
    bad_case "$name" "FLAT TIMING" "$out/$name.log" env $(grep -v '^#' "$case") FLAT_MODE=func \
      sta -threads 4 -no_init -no_splash -exit tests/flat_timing/flat_timing.tcl || status=1
  fi
done

if [[ $status -eq 0 ]]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $status

#!/usr/bin/env bash
# each case in tests/cases/floorplan_*.tcl damages the placed design in memory, and the check must fail
# on the item given for it below.
set -uo pipefail
cd "$(dirname "$0")/.."

declare -A expected=(
  [floorplan_bank_turned]="FAIL macro g_lane.*1.*row edge"
  [floorplan_cell_in_keepout]="FAIL macro u_fanout.u_group_table.u_macro keep-out"
)
passed=0
failed=0
for case in tests/cases/floorplan_*.tcl; do
  name=$(basename "$case" .tcl)
  output=$(FLOORPLAN_CASE=$case openroad -no_init -no_splash -exit tests/check_floorplan.tcl 2>&1)
  status=$?
  if [[ $status -ne 0 ]] && grep -Eq "${expected[$name]}" <<< "$output"; then
    echo "PASS $name: the check failed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check did not fail on ${expected[$name]} (exit $status)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

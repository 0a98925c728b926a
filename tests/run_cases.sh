#!/usr/bin/env bash
# each case in tests/cases/CHECK_LEVEL_*.tcl (CHECK_*.tcl for targets, which spans both levels)
# damages the database in memory, and tests/check_CHECK.tcl must fail on the line given by the
# case's "# expected:" pattern. a pattern should carry the figures of the
# damage itself, so that an item already failing on the clean database is not taken for caught.
# the ECO count reads files, not a session: tests/eco_count/make_case.tcl writes each level's
# before database with the case's damage under build/eco_count/NAME, and the count compares them.
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: tests/run_cases.sh floorplan|scan lane|mcs, or tests/run_cases.sh targets|eco_count"
check=${1:?$usage}
script=tests/check_$check.tcl
if [[ $check == eco_count ]]; then
  script=tests/eco_count/eco_count.tcl
fi
if [[ ! -f $script ]]; then
  echo "FAIL no check $script"
  exit 1
fi
prefix=$check
if [[ $check != targets && $check != eco_count ]]; then
  level=${2:?$usage}
  if [[ $level != lane && $level != mcs ]]; then
    echo "$usage"
    exit 1
  fi
  export CHECK_LEVEL=$level
  prefix=${check}_$level
fi

eco_count_case() {
  local case=$1 folder=build/eco_count/$2 level
  export ECO_COUNT_LANE_BEFORE=${ECO_COUNT_LANE_BEFORE:-build/lane/cts.odb}
  export ECO_COUNT_MCS_BEFORE=${ECO_COUNT_MCS_BEFORE:-build/mcs/cts.odb}
  rm -rf "$folder"
  mkdir -p "$folder"
  for level in lane mcs; do
    if ! ECO_CASE=$case ECO_CASE_LEVEL=$level ECO_CASE_COPY=$folder/$level.odb \
        openroad -no_init -no_splash -exit tests/eco_count/make_case.tcl > "$folder/make_$level.log" 2>&1; then
      tail -n 5 "$folder/make_$level.log"
      return 2
    fi
  done
  ECO_COUNT_LANE_AFTER=$folder/lane.odb ECO_COUNT_MCS_AFTER=$folder/mcs.odb \
    openroad -no_init -no_splash -exit "$script"
}

shopt -s nullglob
cases=(tests/cases/${prefix}_*.tcl)
if [[ ${#cases[@]} -eq 0 ]]; then
  echo "FAIL no bad cases tests/cases/${prefix}_*.tcl"
  exit 1
fi

passed=0
failed=0
for case in "${cases[@]}"; do
  name=$(basename "$case" .tcl)
  expected=$(sed -n 's/^# expected: //p' "$case")
  if [[ -z $expected || $(wc -l <<< "$expected") -ne 1 ]]; then
    echo "FAIL $name: no single expected line in $case"
    failed=$((failed + 1))
    continue
  fi

  if [[ $check == eco_count ]]; then
    output=$(eco_count_case "$case" "$name" 2>&1)
  else
    output=$(env "${check^^}_CASE=$case" openroad -no_init -no_splash -exit "$script" 2>&1)
  fi
  status=$?
  if [[ $status -ne 0 ]] && grep -Eq "$expected" <<< "$output"; then
    echo "PASS $name: $(grep -E "$expected" <<< "$output" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check did not fail on $expected (exit $status)"
    grep -E "^(PASS|FAIL|clock) " <<< "$output" || tail -n 5 <<< "$output"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

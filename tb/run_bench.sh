#!/usr/bin/env bash
# usage: tb/run_bench.sh [test ...]; DESIGN_FILES replaces the design sources
# reset_east/N runs reset_east from random power-up values with Verilator seed N
set -u
cd "$(dirname "$0")/.."

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload fanout latency core_reset fab_reset config shares debt tokens refill rounds sweep
         copy_turns quantum_shares head_rhythm copy_debt credit_pair short_reset
         reset_east/1 reset_east/2 reset_east/3 reset_east/4 reset_east/5 reset_east/6)
fi

out=build/tb
mkdir -p "$out"

if [ -n "${DESIGN_FILES:-}" ]; then
  read -r -a design <<< "$DESIGN_FILES"
else
  design=(macros/*.v rtl/mcs_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/mcs_pkg.sv ] || design+=("$file")
  done
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mcs_tb -Mdir "$out/obj" -o mcs_tb \
  "${design[@]}" model/mcs_model.sv tb/mcs_reset_monitor.sv tb/mcs_tb.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 2
fi

failed=0
start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log="$out/${test//\//_}.log"
  case "$test" in
    */*) args=("+test=${test%/*}" +verilator+rand+reset+2 "+verilator+seed+${test#*/}") ;;
    *)   args=("+test=$test") ;;
  esac
  t0=$(date +%s.%N)
  "$out/obj/mcs_tb" "${args[@]}" +period_ns=1.111 > "$log" 2>&1
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-14s %6.2fs  %s\n' "$test" "$(echo "$t1 - $t0" | bc)" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'total %.2fs, %d of %d tests failed\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$failed" "${#tests[@]}"
[ "$failed" -eq 0 ]

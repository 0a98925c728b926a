#!/usr/bin/env bash
# usage: tb/run_bench.sh [run ...]; DESIGN_FILES replaces the design sources
# a run is a plusargs entry ('+test=latency,head_rhythm +seed=2') or a test list ('latency,head_rhythm')
set -u
cd "$(dirname "$0")/.."

# the twelve runs of design.json's bench.plusargs
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload"
        "+test=fanout,copy_debt,copy_turns,copy_headless"
        "+test=latency,head_rhythm,headless_bound"
        "+test=reset_east,core_reset,short_reset +verilator+rand+reset+2 +verilator+seed+1"
        "+test=fab_reset,credit_pair"
        "+test=config"
        "+test=shares,quantum_shares"
        "+test=debt"
        "+test=tokens"
        "+test=refill"
        "+test=rounds,reset_audit,late_refresh"
        "+test=sweep")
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

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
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
for run in "${runs[@]}"; do
  case "$run" in
    +*) read -r -a args <<< "$run" ;;
    *)  args=("+test=$run") ;;
  esac
  # named as sign-off names it, and started as sign-off starts it
  name=$(IFS=,; echo "${args[*]#+}")
  log="$out/${name//[^A-Za-z0-9_.,=+-]/_}.log"
  t0=$(date +%s.%N)
  "$out/obj/mcs_tb" +verilator+seed+1 "${args[@]}" +period_ns=1.111 > "$log" 2>&1
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-40s %6.2fs  %s\n' "$name" "$(echo "$t1 - $t0" | bc)" "$last"
  grep '^TEST ' "$log" | sed 's/^/    /'
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'total %.2fs, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# the logic that revision B's ECO changed, in each level's database after the ECO, against the netlist
# synthesized from the patched RTL; exits nonzero on a difference, and unless revision A's databases,
# compared the same way as bad cases, fail
set -u
cd "$(dirname "$0")/../.."
source tests/lib/bad_case.sh
out=${ECO_LOGIC_DIR:-build/eco_logic}
mkdir -p "$out"
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM

declare -A after=([lane]=${LANE_ECO_DB:-build/lane_eco/final.odb} [mcs]=${MCS_ECO_DB:-build/mcs_eco/final.odb})
declare -A before=([lane]=${LANE_DB:-build/lane/route.odb} [mcs]=${MCS_DB:-build/mcs/route.odb})
declare -A reference=([lane]=${LANE_ECO_NETLIST:-build/lane_eco/synth.v} [mcs]=${MCS_ECO_NETLIST:-build/mcs_eco/synth.v})

# the lane: the new flop's input, and every register behind its output, the credit test's flag among
# them. the top: the new flop's input, its neighbour in global control, and the eight spare_in pins.
lane_pins=('full_cell_credit_reg/D' --fanout-of 'full_cell_credit_reg/QN')
mcs_pins=('full_cell_credit_reg/D' 'grant_enable_reg/D')
for lane in 0 1 2 3 4 5 6 7; do
  mcs_pins+=("g_lane[$lane].u_lane/spare_in")
done

write_netlist() {
  local database=$1 netlist=$2
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$netlist.tcl"
  openroad -no_init -no_splash -exit "$netlist.tcl" > "$netlist.log" 2>&1 && grep -q "^module " "$netlist"
}

compare() {
  local level=$1 netlist=$2 pins
  if [[ $level == lane ]]; then
    pins=("${lane_pins[@]}")
  else
    pins=("${mcs_pins[@]}")
  fi
  if python3 tests/eco_logic/cones.py --liberty-dir "$libraries" "$netlist" "${reference[$level]}" "${pins[@]}"; then
    echo "ECO LOGIC PASS $level"
  else
    echo "ECO LOGIC FAIL $level"
    return 1
  fi
}

status=0
for level in ${ECO_LOGIC_LEVELS-lane mcs}; do
  for database in "${after[$level]}:after" "${before[$level]}:before"; do
    if ! write_netlist "${database%:*}" "$out/${level}_${database##*:}.v"; then
      tail -n 5 "$out/${level}_${database##*:}.v.log"
      echo "ECO LOGIC FAIL $level: no netlist from ${database%:*}"
      status=1
      continue 2
    fi
  done
  compare "$level" "$out/${level}_after.v" > "$out/$level.log" 2>&1 || status=1
  grep -E '^(FAIL|ECO LOGIC)|passed,' "$out/$level.log"

  # revision A in place of the ECO's result
  bad_case "${level}_revision_a" "ECO LOGIC" "$out/${level}_revision_a.log" compare "$level" "$out/${level}_before.v" || status=1
done

if [[ $status -eq 0 ]]; then
  echo "ECO LOGIC PASS"
else
  echo "ECO LOGIC FAIL"
fi
exit $status

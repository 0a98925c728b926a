#!/usr/bin/env bash
# shift simulation of every scan chain in the stitched netlists of the top and the lane under
# Verilator; exits nonzero unless the normal run passes and every bad case in tests/cases fails
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
source tests/lib/bad_case.sh

build=${MCS_BUILD_DIR:-build/mcs}
lane_build=${LANE_BUILD_DIR:-build/lane}
database=${SCAN_DB:-$build/stitch.odb}
lane_database=${LANE_SCAN_DB:-$lane_build/stitch.odb}
out=$build/scan_shift
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# netlists of both levels
status=0
for level in mcs_top:$database update_lane:$lane_database; do
  module=${level%%:*}
  cat > "$out/write_$module.tcl" <<TCL
read_db ${level#*:}
write_verilog $out/$module.v
TCL
  openroad -no_init -no_splash -exit "$out/write_$module.tcl" > "$out/write_$module.log" 2>&1 &
done
for job in $(jobs -p); do
  wait "$job" || status=1
done
for level in mcs_top:$database update_lane:$lane_database; do
  module=${level%%:*}
  if [ $status -ne 0 ] || ! grep -q "^module $module " "$out/$module.v" 2>/dev/null; then
    tail -n 20 "$out/write_$module.log"
    echo "SCAN SHIFT FAIL: no netlist of $module from ${level#*:}"
    exit 2
  fi
done

# the kit ships Verilog for its RVT cells only, and the three flavours share each function
for module in mcs_top update_lane; do
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$out/$module.v" > "$out/${module}_rvt.v"
done

# a chain's length counts each lane it passes through at the lane's own segment
lane_flops=$(grep -c . "$lane_build/scan_chains.txt")
awk -v lane_flops="$lane_flops" '
  { count[$1] += ($3 ~ /^g_lane\[[0-9]+\]\.u_lane$/) ? lane_flops : 1 }
  END { for (chain = 0; chain < 9; chain++) print count[chain] + 0 }' \
  "$build/scan_chains.txt" > "$out/lengths.txt"
echo "chain lengths: $(tr '\n' ' ' < "$out/lengths.txt")(lane segment $lane_flops flops)"

start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb \
     "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/dff.v" "$cells/empty.v" \
     tests/scan_shift/cells.v macros/*.v "$out/update_lane_rvt.v" "$out/mcs_top_rvt.v" tests/scan_shift/scan_shift_tb.sv \
     > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "SCAN SHIFT FAIL: Verilator could not build the netlist, see $out/build.log"
  exit 2
fi
echo "build: $(( $(date +%s) - start )) s"

start=$(date +%s)
"$out/obj/scan_shift_tb" +lengths="$out/lengths.txt" +lane_flops=$lane_flops > "$out/normal.log" 2>&1
grep -E '^chain [0-9]+: [0-9]+ flops' "$out/normal.log"
if grep -q '^SCAN SHIFT PASS' "$out/normal.log"; then
  echo "normal case: $(grep '^SCAN SHIFT' "$out/normal.log"), $(( $(date +%s) - start )) s"
else
  grep -v '^- ' "$out/normal.log" | tail -n 15
  echo "normal case: SCAN SHIFT FAIL"
  status=1
fi

for case in tests/cases/scan_shift_*.args; do
  name=$(basename "$case" .args)
  bad_case "$name" "SCAN SHIFT" "$out/$name.log" \
    "$out/obj/scan_shift_tb" +lengths="$out/lengths.txt" +lane_flops=$lane_flops $(cat "$case") || status=1
done

if [ $status -eq 0 ]; then
  echo "SCAN SHIFT PASS"
else
  echo "SCAN SHIFT FAIL"
fi
exit $status

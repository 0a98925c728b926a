#!/usr/bin/env bash
# the committed pin table must match one generated from the top's database. each bad case in
# tests/cases/pins_*.sed changes the committed table, and the same comparison must then fail.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${PINS_DB:?name the database of the top in PINS_DB}
table=${PINS_TABLE:-doc/pins.rst}
out=${PINS_DIR:-build/pins}
mkdir -p "$out"

if ! PINS_DB=$database PINS_TABLE=$out/pins.rst openroad -no_init -no_splash -exit flow/lib/pin_table.tcl \
    > "$out/generate.log" 2>&1; then
  tail -n 5 "$out/generate.log"
  echo "PINS FAIL: no table from $database"
  exit 1
fi

status=0
found=$(diff "$table" "$out/pins.rst" | grep -m1 '^[<>]')
if [[ -z $found ]]; then
  echo "PINS PASS: $table matches $database"
else
  echo "PINS FAIL: $table differs from $database: $found"
  status=1
fi

shopt -s nullglob
cases=(tests/cases/pins_*.sed)
if [[ ${#cases[@]} -eq 0 ]]; then
  echo "FAIL no bad cases tests/cases/pins_*.sed"
  exit 1
fi
# a case is caught when the comparison reports the very line that the case changed, so that a table
# already out of date does not pass for one that catches its damage
for case in "${cases[@]}"; do
  name=$(basename "$case" .sed)
  sed -f "$case" "$table" > "$out/$name.rst"
  changed=$(diff "$table" "$out/$name.rst" | grep -m1 '^>' | cut -c3-)
  if [[ -z $changed ]]; then
    echo "FAIL $name: the case leaves the table as it is"
    status=1
    continue
  fi
  reported=$(diff "$out/$name.rst" "$out/pins.rst")
  if grep -Fxq "< $changed" <<< "$reported"; then
    echo "PASS $name: fails as it must (< $changed)"
  else
    echo "FAIL $name: the comparison did not report $changed"
    status=1
  fi
done
exit $status

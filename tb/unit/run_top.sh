#!/bin/sh
# Builds and runs the top's bring-up bench: run_top.sh [TEST..], by default all
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_top
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/acq_top.json"))["files"]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module acq_top_unit_tb \
  --Mdir "$build" -o unit_tb \
  tb/unit/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  $files tb/unit/acq_top_unit_tb.sv > "$build/build.log"

status=0
for test in ${*:-search reset}; do
  "$build/unit_tb" +test="$test" | tee "$build/$test.log"
  if ! grep -q "^UNIT PASS" "$build/$test.log"; then
    status=1
  fi
done
exit $status

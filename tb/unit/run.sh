#!/bin/sh
# Builds the tile's unit bench and runs it: run.sh [CORRELATORS] [SEED..]
set -e
size=${1:-40}
[ $# -gt 0 ] && shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_tile_$size
mkdir -p "$build"
verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module acq_tile_unit_tb -GN="$size" \
  --Mdir "$build" -o unit_tb \
  "$root/tb/unit/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/acq_pkg.sv" \
  "$root/rtl/acq_clock_gate.sv" \
  "$root/rtl/acq_correlator.sv" \
  "$root/rtl/acq_squarer.sv" \
  "$root/rtl/acq_noncoherent.sv" \
  "$root/rtl/acq_tile.sv" \
  "$root/tb/unit/acq_tile_unit_tb.sv" > "$build/build.log"
status=0
for seed in ${@:-1}; do
  "$build/unit_tb" +seed="$seed" > "$build/seed_$seed.log" 2>&1 || status=1
  grep -E "errors" "$build/seed_$seed.log" || { echo "seed $seed: no summary"; status=1; }
  grep -q "UNIT PASS" "$build/seed_$seed.log" || status=1
done
exit $status

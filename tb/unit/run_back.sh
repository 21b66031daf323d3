#!/bin/sh
# Builds and runs the benches of the collector, tally, threshold and hand-off: run_back.sh [SEED]
set -e
seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_back

build_bench() {
  name=$1
  shift
  mkdir -p "$build/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps \
    --Mdir "$build/$name" -o bench "$@" > "$build/$name/build.log" 2>&1
  "$build/$name/bench" +verilator+seed+"$seed"
}

build_bench threshold --top-module acq_threshold_tb \
  "$root/rtl/acq_threshold.sv" \
  "$root/tb/unit/acq_threshold_tb.sv"

build_bench handoff --top-module acq_handoff_tb \
  "$root/rtl/acq_handoff.sv" \
  "$root/tb/unit/acq_handoff_tb.sv"

for size in 16 32 40; do
  build_bench "chain_$size" --top-module acq_back_tb -GCORRELATORS="$size" \
    "$root/rtl/acq_pkg.sv" \
    "$root/rtl/acq_result_collector.sv" \
    "$root/rtl/acq_tally.sv" \
    "$root/rtl/acq_threshold.sv" \
    "$root/rtl/acq_handoff.sv" \
    "$root/rtl/acq_sram_256x32.sv" \
    "$root/tb/models/fakeram7_256x32.sv" \
    "$root/tb/unit/acq_back_tb.sv"
done

#!/bin/sh
# Builds the testbench once with Verilator and runs every case: tb/run_bench.sh [run ...]
set -u
cd "$(dirname "$0")/.."

build=build/bench
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=${*:-workload modes bypass reset_core reset_ingest reset_min config_change port_stall link_pause malformed status gated_reset}
mkdir -p $build

if ! verilator --binary --timing -Wno-fatal --x-initial unique -j 4 \
    --top-module tb_oilbird_ctm -Mdir $build/obj \
    rtl/*.v rtl/macros/*.v "$cells" tb/tb_oilbird_ctm.sv > $build/build.log 2>&1; then
  tail -n 20 $build/build.log
  echo "bench build failed, see $build/build.log"
  exit 1
fi

# Random start state for every run. The error limit lets a failing run go on to its BENCH FAIL line
# with more than its first mismatch.
failed=0
for run in $runs; do
  start=$(date +%s.%N)
  timeout 300 $build/obj/Vtb_oilbird_ctm +test=$run +verilator+rand+reset+2 +verilator+seed+1 \
    +verilator+error+limit+100 > $build/$run.log 2> $build/$run.err
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with a dash
  last=$(grep -v '^- ' $build/$run.log | tail -n 1)
  printf '%-14s %6.1f s  %s\n' "$run" "$seconds" "$last"
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '%Error' $build/$run.log $build/$run.err; then
    failed=1
    grep -m 1 '%Error' $build/$run.log $build/$run.err | sed 's/^/    /'
  fi
done
exit $failed

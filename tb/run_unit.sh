#!/bin/sh
# Builds and runs one own check: tb/run_unit.sh fifo_depth|gate_close RTL_FOLDER BUILD_FOLDER
# Exit status 0 on PASS, 1 on FAIL, 2 when the check could not run. UNIT_SEED sets the
# simulator's seed for the registers' random start state (1 unless given).
set -u
cd "$(dirname "$0")/.."

check=$1
rtl=$2
build=$3
threads=${UNIT_THREADS:-4}
seed=${UNIT_SEED:-1}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

case $check in
  fifo_depth)
    top=fifo_depth_tb
    verdict='FIFO DEPTH'
    sources="$rtl/ctm_ingest_fifo.v $rtl/ctm_regfile_128x64.v $rtl/ctm_sync.v $rtl/macros/fakeregfile_128x64.v tb/fifo_depth_tb.sv"
    limit=120
    ;;
  gate_close)
    top=gate_close_tb
    verdict='GATE CLOSE'
    sources="$(ls $rtl/*.v $rtl/macros/*.v) $cells tb/gate_close_tb.sv"
    limit=120
    ;;
  *)
    echo "unknown check $check"
    exit 2
    ;;
esac

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "$check: missing $file"
    exit 2
  fi
done

rm -rf "$build"
mkdir -p "$build"

start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --x-initial unique -j "$threads" \
    --top-module $top -Mdir "$build/obj" $sources > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "$check: build failed, see $build/build.log"
  exit 2
fi
built=$(date +%s.%N)

# The run gets a time limit, and a run that ends without its verdict line counts as not run
timeout $limit "$build/obj/V$top" +verilator+seed+$seed +verilator+rand+reset+2 > "$build/run.log" 2>&1
code=$?
done=$(date +%s.%N)

grep -v "^- \|^$verdict" "$build/run.log"
last=$(grep "^$verdict" "$build/run.log" | tail -n 1)
printf '%s: build %.1f s, simulation %.2f s\n' "$check" \
  "$(echo "$built - $start" | bc)" "$(echo "$done - $built" | bc)"

if [ $code -eq 0 ] && [ "${last#"$verdict PASS"}" != "$last" ]; then
  echo "$last"
  exit 0
fi
if [ $code -ne 124 ] && [ "${last#"$verdict FAIL"}" != "$last" ]; then
  echo "$last"
  exit 1
fi
echo "$verdict NOT RUN (exit status $code, see $build/run.log)"
exit 2

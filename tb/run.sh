#!/usr/bin/env bash
# Build the bfe_top testbench once and run every run
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build/logs"

# read the design's file list
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/bfe_top.json"))["files"]))')

# build with the macro and clock-gate models
echo "building the testbench in $build"
rm -f "$build/obj/bench"
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module bfe_tb --Mdir "$build/obj" -o bench \
  -y rtl -y macros -y tb/cells -I. \
  macros/*.sv tb/cells/ICGx2_ASAP7_75t_R.sv $files tb/bfe_tb.sv \
  > "$build/build.log" 2>&1
make -s -C "$build/obj" -f Vbfe_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 2
fi

runs=(
  "+test=workload"
  "+test=latency"
  "+test=render"
  "+test=thrash"
  "+test=binning"
  "+test=ahb"
  "+test=reset_gpu"
  "+test=reset_fabric"
  "+test=reset_both +verilator+rand+reset+2"
  "+test=pass_end"
  "+test=workload +seed=2"
  "+test=render +seed=2"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# run each, one line a run
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $run +period_ns=1.176 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if grep -q '^BENCH FAIL' "$log"; then
    verdict="BENCH FAIL"
  fi
  figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$verdict" = "BENCH PASS" ]; then
    printf '%-50s PASS  %6.1f s  %s\n' "$run" "$seconds" "$figure"
  else
    printf '%-50s FAIL  %6.1f s  see %s\n' "$run" "$seconds" "$log"
    failed=1
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total %.1f s\n' "$total"
exit $failed

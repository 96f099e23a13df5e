#!/bin/bash
# Build the testbench and run every run, four at a time
set -u
cd "$(dirname "$0")/.."

out=build/tb
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=(
  "+test=workload +seed=1"
  "+test=lanetest +seed=2"
  "+test=core_reset +seed=3"
  "+test=ring_reset +seed=4"
  "+test=ordering +seed=5"
  "+test=poison +seed=6"
  "+test=errlog +seed=7"
  "+test=backpressure +seed=8"
  "+test=random +seed=9"
  "+test=random +seed=10"
  "+test=ring_log +seed=11"
  "+test=ring_core_reset +seed=12"
)

# Build, unless BENCH_BUILD=0 asks to reuse the last build
mkdir -p $out/logs
[ "${BENCH_BUILD:-1}" = 0 ] || { echo "building the testbench"; verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top-module tdp_tb -f tb/files.f -v "$cells" -Mdir $out/obj -o tdp_tb > $out/logs/build.log 2>&1 \
  || { echo "build failed, see $out/logs/build.log"; exit 1; }; }

# Run
run_one() {
  local name
  name=$(echo "$1" | tr -d '+' | tr ' =' ',=')
  /usr/bin/time -f "%e" -o "build/tb/logs/$name.time" build/tb/obj/tdp_tb $1 ${BENCH_ARGS:-} +period_ns=0.909 \
    > "build/tb/logs/$name.log" 2>&1
}
export -f run_one
printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} bash -c 'run_one "{}"'

# Report
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
  last=$(grep -E '^BENCH' "$out/logs/$name.log" | tail -n 1)
  [ "$last" = "BENCH PASS" ] && ! grep -q '%Error' "$out/logs/$name.log" || status=1
  printf '%-28s %-24s %6s s\n' "$name" "${last:-no verdict}" "$(tail -n 1 "$out/logs/$name.time")"
done
tail -q -n 1 $out/logs/*.time | awk '{ total += $1 } END { printf "%-53s %6.2f s\n", "all runs", total }'
grep -h '^FIGURE' $out/logs/*.log
exit $status

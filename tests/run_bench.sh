#!/usr/bin/env bash
# Build the testbench in Verilator and run it, as the sign-off runs do.
#   tests/run_bench.sh                  the sign-off runs
#   tests/run_bench.sh ring workload    chosen runs
#   tests/run_bench.sh full_frame       the whole-frame run (not a sign-off run)
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="$root/${BENCH_BUILD:-build/bench}"
# RTL and bench from another copy of the sources, such as the patched one of an ECO
sources="${SOURCE_ROOT:-.}"
period_ns="${PERIOD_NS:-0.868}"
runs=(engine_walk window resets malformed frame_flow skip frame_boundary workload ring)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

cd "$root"
mkdir -p "$build/logs"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1 \
  --top-module sce_tb --timescale 1ns/1ps +incdir+"$sources/tb" -Mdir "$build/obj" -o sce_tb \
  "$sources"/rtl/*.sv sim/*.sv "$sources/tb/sce_tb.sv" > "$build/logs/build.log" 2>&1 ||
  { tail -40 "$build/logs/build.log"; echo "bench build failed"; exit 1; }

status=0
total=0
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s.%N)
  "$build/obj/sce_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $wall" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  sim=$(grep -o 'done after [0-9]* clk cycles' "$log" | grep -o '[0-9]*' || echo -)
  printf '%-16s %-5s %6.1f s  %10s cycles  %s\n' "$run" "$verdict" "$wall" "$sim" \
    "$(grep -h -E '^FIGURE|BENCH FAIL' "$log" | head -1)"
done
printf 'total %.1f s\n' "$total"
exit $status

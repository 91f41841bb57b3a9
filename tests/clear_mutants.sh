#!/usr/bin/env bash
# Hand-made mutants of release 1.4's change of function (CLEAR_COUNTS as COMMAND operation 0,
# REVISION 1 in ID), each run through the bench runs that see it. Every mutant must be caught.
#   tests/clear_mutants.sh            all mutants, three at a time
#   tests/clear_mutants.sh 3 7        chosen ones
#   tests/clear_mutants.sh --bad      a comment-only mutant, which must survive
# The sources are the main flow's 1.4 copy, build/metal/src (release 1.1's sources with
# eco/metal_rtl.patch and eco/metal_bench.patch on top); CLEAR_SOURCES names another copy.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
patched="${CLEAR_SOURCES:-build/metal/src}"
work=build/clear_mutants
export PERIOD_NS="${PERIOD_NS:-0.8}"
runs=(clear_counts ring resets)
regs=rtl/sce_regs.sv
flow=rtl/sce_frame_ctrl.sv

# Number, file, sed expression and what it breaks, apart by @
mutants=(
  "1@$flow@s/      error_count <= 16'd0;/      error_count <= rst ? 16'd0 : error_count;/@the clear leaves ERROR_COUNT"
  "2@$flow@s/      drop_count <= 16'd0;/      drop_count <= rst ? 16'd0 : drop_count;/@the clear leaves DROP_COUNT"
  "3@$flow@s/      drop_count <= 16'd0;/      drop_count <= rst ? 16'd0 : 16'(bin_sof \&\& !bin_accept);/@a frame discarded at the clear's edge counts"
  "4@$flow@s/      error_count <= 16'd0;/      error_count <= rst ? 16'd0 : 16'(bin_errors);/@a frame found malformed at the clear's edge counts"
  "5@$flow@s/OP_CLEAR_COUNTS: cmd_grant = 1'b1;/OP_CLEAR_COUNTS: cmd_grant = 1'b0;/;s/assign clear_counts = cmd_valid \&\&/assign clear_counts = 1'b0 \&\&/@operation 0 still refused, as in 1.1"
  "6@$flow@s/OP_CLEAR_COUNTS: cmd_grant = 1'b1;/OP_CLEAR_COUNTS: cmd_grant = 1'b0;/@operation 0 clears but is answered REFUSED"
  "7@$flow@s/assign clear_counts = cmd_valid \&\&/assign clear_counts = 1'b0 \&\&/@operation 0 granted but clears nothing"
  "8@$regs@s/REVISION = 8'd1;/REVISION = 8'd2;/@revision 2"
  "9@$regs@s/REVISION = 8'd1;/REVISION = 8'd0;/@revision 0"
  "10@$flow@s/cmd_op == OP_CLEAR_COUNTS;/cmd_op == OP_CLEAR_COUNTS \&\& !cmd_buf;/@the clear only with bit 4 low"
  "11@$flow@s/cmd_op == OP_CLEAR_COUNTS;/cmd_op == OP_CLEAR_COUNTS \&\& cmd_buf;/@the clear only with bit 4 high"
  "12@$flow@s/cmd_op == OP_CLEAR_COUNTS;/(cmd_op == OP_CLEAR_COUNTS || cmd_op == OP_SKIP);/@SKIP clears the counts too"
  "13@$flow@s/cmd_op == OP_CLEAR_COUNTS;/(cmd_op == OP_CLEAR_COUNTS || cmd_op == OP_COMMIT_SOURCE);/@COMMIT_SOURCE clears the counts too"
  "14@$flow@s/cmd_op == OP_CLEAR_COUNTS;/(cmd_op == OP_CLEAR_COUNTS || cmd_op == OP_COMMIT_ESTIMATE);/@COMMIT_ESTIMATE clears the counts too"
  "15@$flow@s/^  logic clear_counts;/  logic clear_counts;\n  logic clear_late;/;s/    if (rst || clear_counts) begin/    clear_late <= clear_counts;\n    if (rst || clear_late) begin/@the clear one edge late"
  "16@$flow@s/^  logic clear_counts;/  logic clear_counts;\n  logic error_late;/;s/    if (rst || clear_counts) begin/    error_late <= clear_counts;\n    if (rst || clear_counts) begin/;s/      error_count <= 16'd0;/      error_count <= rst ? 16'd0 : error_count;/;s/      error_count <= error_sum\[16\]/      error_count <= error_late ? 16'd0 : error_sum[16]/@ERROR_COUNT cleared one edge after DROP_COUNT"
)

# A bad input for the probe itself: a mutant that changes only a comment survives,
# and the probe must then fail
if [ "${1:-}" = "--bad" ]; then
  mutants=("0@$flow@s/  \/\/ CLEAR_COUNTS (release 1.4) is always granted/  \/\/ CLEAR_COUNTS (release 1.4) is granted always/@a comment only")
  shift
fi

if [ ! -f "$patched/$flow" ] || [ ! -f "$patched/tb/sce_tb_clear.svh" ] || ! grep -q OP_CLEAR_COUNTS "$patched/$flow"; then
  echo "FAIL clear mutants: $patched is not a 1.4 copy with the clear_counts run (eco/metal_rtl.patch and eco/metal_bench.patch)"
  exit 1
fi

run_mutant() {
  local number="$1" file="$2" expression="$3" what="$4"
  local copy="$work/m$number"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$patched/rtl" "$patched/tb" "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$copy/$file" "$patched/$file"; then
    echo "mutant $number: FAIL, the edit matched nothing ($what)"
    return
  fi
  local log="$work/m$number.log"
  SOURCE_ROOT="$copy" BENCH_BUILD="$work/build_m$number" tests/run_bench.sh "${runs[@]}" > "$log" 2>&1
  local caught
  caught=$(grep -E '^[a-z_]+ +FAIL' "$log" | awk '{print $1}' | tr '\n' ' ')
  if grep -q "bench build failed" "$log"; then
    echo "mutant $number: FAIL, the mutant does not build ($what)"
  elif [ -n "$caught" ]; then
    echo "mutant $number: caught by $caught($what)"
  else
    echo "mutant $number: SURVIVED ($what)"
  fi
}

# The unchanged copy first: a bench that fails on it would catch every mutant
mkdir -p "$work"
rm -f "$work"/m*.verdict
if ! SOURCE_ROOT="$patched" BENCH_BUILD="$work/build_clean" tests/run_bench.sh "${runs[@]}" > "$work/clean.log" 2>&1; then
  echo "FAIL clear mutants: the unchanged copy fails its runs; see $work/clean.log"
  exit 1
fi
echo "unchanged copy: all ${#runs[@]} runs pass"

chosen=("$@")
running=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r number file expression what <<< "$entry"
  if [ ${#chosen[@]} -gt 0 ] && [[ ! " ${chosen[*]} " == *" $number "* ]]; then
    continue
  fi
  run_mutant "$number" "$file" "$expression" "$what" > "$work/m$number.verdict" &
  running=$((running + 1))
  if [ "$running" -ge 3 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

status=0
for number in "${chosen[@]}"; do
  if ! printf '%s\n' "${mutants[@]}" | grep -q "^$number@"; then
    echo "mutant $number: FAIL, there is no such mutant"
    status=1
  fi
done
for entry in "${mutants[@]}"; do
  IFS='@' read -r number _ <<< "$entry"
  [ -f "$work/m$number.verdict" ] || continue
  cat "$work/m$number.verdict"
  grep -q ": caught by" "$work/m$number.verdict" || status=1
done
exit $status

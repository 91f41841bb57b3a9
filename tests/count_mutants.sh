#!/usr/bin/env bash
# Hand-made mutants of the saturation count (release 1.1), each run through the
# bench runs that read the count. Sign-off's own mutation draw seldom lands in
# these few lines, so this probe aims at them. Every mutant must be caught.
#   tests/count_mutants.sh            all mutants, three at a time
#   tests/count_mutants.sh 3 7        chosen ones
#   tests/count_mutants.sh --bad      a comment-only mutant, which must survive
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
patched=build/eco/src
work=build/count_mutants
runs=(sat_count skip malformed frame_flow resets ring)

# Number, file, sed expression and what it breaks, apart by @
mutants=(
  "1@rtl/sce_correct.sv@s/(difference > 13'sd2047 ||/(difference >= 13'sd2047 ||/@a difference of 2047 counts"
  "2@rtl/sce_correct.sv@s/|| difference < -13'sd2048)/|| difference <= -13'sd2048)/@a difference of -2048 counts"
  "3@rtl/sce_correct.sv@s/assign clip\[k\] = r5_valid \&\& !r5_pass \&\&/assign clip[k] = r5_valid \&\&/@bypassed frames count"
  "4@rtl/sce_correct.sv@s/assign clip\[k\] = r5_valid \&\& !r5_pass/assign clip[k] = !r5_pass/@held data counts between transfers"
  "5@rtl/sce_correct.sv@s/clip_last <= last_delay\[5\];/clip_last <= last_delay[4];/@publication a cycle early"
  "6@rtl/sce_correct.sv@s/sat_count <= clip_total + 20'(clip_sum);/sat_count <= clip_total;/@the last transfer left out"
  "7@rtl/sce_correct.sv@/if (clip_last) begin/{n;s/clip_total <= 20'd0;/clip_total <= 20'(clip_sum);/}@the next frame starts from the last sum"
  "8@rtl/sce_correct.sv@s/+ 3'(clip\[3\]);/;/@the odd pixel's Q never counts"
  "9@rtl/sce_correct.sv@s/      sat_count <= 20'd0;/      sat_count <= sat_count;/@the count survives a core reset"
  "10@rtl/sce_regs.sv@s/4'hC: reg_rdata = {12'd0, sat_count};/4'hC: reg_rdata = {12'd0, sat_count[19:1], 1'b0};/@bit 0 reads 0"
  "11@rtl/sce_regs.sv@s/4'hC: reg_rdata = {12'd0, sat_count};/4'hC: reg_rdata = {12'hFFF, sat_count};/@bits 31..20 read 1"
  "12@rtl/sce_correct.sv@s/last_delay <= {last_delay\[4:0\], north_last};/last_delay <= {last_delay[4:0], north_last \&\& !frame_pass};/@unchanged frames do not publish"
)

# A bad input for the probe itself: a mutant that changes only a comment survives,
# and the probe must then fail
if [ "${1:-}" = "--bad" ]; then
  mutants=("0@rtl/sce_correct.sv@s/  \/\/ Saturation count\./  \/\/ Saturated count./@a comment only")
  shift
fi

if [ ! -f "$patched/applied" ]; then
  echo "FAIL count mutants: $patched is not built (make eco-sources)"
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
  echo "FAIL count mutants: the unchanged copy fails its runs; see $work/clean.log"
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

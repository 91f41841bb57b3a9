#!/usr/bin/env bash
# The bench run rules on the 1.1 and 1.4 copies of the sources, as they are and with
# tests/rules_faults.patch applied: every case must pass on the first and fail on the
# second. Needs the copies that make eco-sources metal-sources write.
#   tests/rules_before_after.sh
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
work=build/rules_before_after
cases=(ring_reset_pulse commit_estimate_order commit_source_sof rowsum_window_sof)
status=0

source tests/bench_copies.sh

for copy in eco:0.868 metal:0.8; do
  name=${copy%%:*}
  period=${copy##*:}
  sources=build/$name/src
  if [ ! -f "$sources/applied" ]; then
    echo "$sources is missing: run make eco-sources metal-sources"
    exit 1
  fi

  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$sources" "$work/$name/faulty"
  if ! patch -s -p1 -d "$work/$name/faulty" < tests/rules_faults.patch; then
    echo "$name: tests/rules_faults.patch does not apply"
    exit 1
  fi

  for variant in mended faulty; do
    tree=$sources
    [ $variant = faulty ] && tree=$work/$name/faulty
    if ! build_bench "$tree" "$work/$name/obj_$variant" "$work/$name/build_$variant.log"; then
      tail -20 "$work/$name/build_$variant.log"
      echo "$name $variant: bench build failed"
      exit 1
    fi
  done

  # Every case alone must fail on the faults, and the whole run pass without them
  for run in "${cases[@]}"; do
    log=$work/$name/faulty_$run.log
    timeout 600 "$work/$name/obj_faulty/sce_tb" +test=rules +case=$run +period_ns=$period > "$log" 2>&1
    result=$(verdict "$log")
    printf '%-6s faulty  %-22s %-5s %s\n' "$name" "$run" "$result" \
      "$(grep -h -m1 -E 'BENCH FAIL|Assertion failed|%Error' "$log" | cut -c1-110)"
    [ "$result" = FAIL ] || { echo "$name: case $run passed on the faults"; status=1; }
  done
  log=$work/$name/mended_rules.log
  timeout 600 "$work/$name/obj_mended/sce_tb" +test=rules +period_ns=$period > "$log" 2>&1
  result=$(verdict "$log")
  printf '%-6s mended  %-22s %-5s %s\n' "$name" "all cases" "$result" "$(grep -h -m1 -E 'done after|BENCH FAIL' "$log")"
  [ "$result" = pass ] || status=1
done

exit $status

#!/usr/bin/env bash
# The rules case ring_reset_split on split models of the 1.1 and 1.4 copies of the sources:
# it must pass on the sources as they are and fail with tests/split_faults.patch, and that
# patch alone must pass. Needs the copies that make eco-sources metal-sources write.
#   tests/ring_reset_split.sh
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
work=build/ring_reset_split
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
  if ! grep -q '"ring_reset_split"' "$sources/tb/sce_tb_rules.svh" 2> /dev/null; then
    echo "$sources has no case ring_reset_split: run make eco-sources metal-sources"
    exit 1
  fi

  # The copy, the copy with the faults, and the split model of each
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$sources" "$work/$name/faulty"
  if ! patch -s -N -p1 -r - -d "$work/$name/faulty" < tests/split_faults.patch; then
    echo "$name: tests/split_faults.patch does not apply"
    exit 1
  fi
  for tree in split:"$sources" faulty_split:"$work/$name/faulty"; do
    if ! python3 tests/split_model.py "${tree#*:}" "$work/$name/${tree%%:*}" >> "$work/$name/split_model.log"; then
      echo "$name: no split model of ${tree#*:}"
      exit 1
    fi
  done

  # The split shows the faults, and the faults alone pass. The RTL's assertion
  # one_access_at_a_time stops the faulty split first, so a build without assertions
  # shows that the case's own SEQUENCE check fails too.
  for run in split:pass faulty_split:FAIL faulty_split_unasserted:FAIL faulty:pass; do
    variant=${run%%:*}
    expected=${run#*:}
    tree=$work/$name/${variant%_unasserted}
    options=""
    [ "$variant" != "${variant%_unasserted}" ] && options=--no-assert
    if ! build_bench "$tree" "$work/$name/obj_$variant" "$work/$name/build_$variant.log" "$options"; then
      tail -20 "$work/$name/build_$variant.log"
      echo "$name $variant: bench build failed"
      exit 1
    fi

    log=$work/$name/$variant.log
    timeout 600 "$work/$name/obj_$variant/sce_tb" +test=rules +case=ring_reset_split +period_ns=$period > "$log" 2>&1
    result=$(verdict "$log")
    printf '%-6s %-24s %-5s %s\n' "$name" "$variant" "$result" \
      "$(grep -h -m1 -E 'BENCH FAIL|Assertion failed|ring resets before' "$log" | cut -c1-120)"
    if [ "$result" != "$expected" ]; then
      echo "$name $variant: the case should give $expected"
      status=1
    elif [ "$expected" = FAIL ] && ! grep -q -E 'BENCH FAIL|Assertion failed' "$log"; then
      echo "$name $variant: the run ended without a failed check"
      status=1
    elif [ -n "$options" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "$name $variant: the case's own check did not fail"
      status=1
    fi
  done
done

exit $status

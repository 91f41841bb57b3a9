#!/usr/bin/env bash
# The bench run rules on the final netlists of releases 1.1 and 1.4, which carry the
# faults that releases 1.5 and 1.6 mend: every case must fail there at gate level.
#   tests/rules_old_netlists.sh OLD
# OLD is a checkout at e58aaa1 whose build folder holds those layouts (make eco-gds
# metal-gds there). Sign-off's gatesim check runs each case alone on the synthesized
# and the final netlist of each release, with the release's RTL and bench copy and
# eco/rules_bench.patch of this tree.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
old="$(cd "${1:?usage: tests/rules_old_netlists.sh OLD}" && pwd)"
cases=(ring_reset_pulse commit_estimate_order commit_source_sof rowsum_window_sof)
status=0

for level in eco:sce_eco:eco/design.json metal:sce_metal:eco/metal_design.json; do
  IFS=: read -r name config design <<< "$level"
  work=build/rules_old/$name
  cd "$old"
  if [ ! -f "build/$name/6_final.def" ] || [ ! -f "build/$name/src/applied" ]; then
    echo "$old/build/$name holds no layout: run make eco-gds metal-gds there"
    exit 1
  fi

  rm -rf "$work"
  mkdir -p "$work"
  cp -r "build/$name/src" "$work/src"
  if ! patch -s -p1 -d "$work/src" < "$root/eco/rules_bench.patch"; then
    echo "$name: eco/rules_bench.patch does not apply to the old bench"
    exit 1
  fi

  # The release's design file with the old copy swapped for this one, and one run a case
  python3 - "$design" "build/$name/src/" "$work/src/" "$work/design.json" "${cases[@]}" <<'PYTHON'
import json
import sys

design, old_prefix, new_prefix, out = sys.argv[1:5]
text = open(design).read().replace(old_prefix, new_prefix)
data = json.loads(text)
data['bench']['plusargs'] = ['+test=rules +case=%s' % case for case in sys.argv[5:]]
json.dump(data, open(out, 'w'), indent=2)
PYTHON
  sed "s|^design = .*|design = \"$work/design.json\"|" "signoff/$config.toml" > "$work/$config.toml"

  out=build/signoff/rules_old_$name
  signoff run "$work/$config.toml" --only gatesim -j 4 --out "$out" > "$work/signoff.log" 2>&1
  python3 - "$out/report.json" "${cases[@]}" <<'PYTHON' || status=1
import json
import sys

report = json.load(open(sys.argv[1]))
items = report['checks']['gatesim']['items']
for case in sys.argv[2:]:
    mine = [item for item in items if 'case=' + case in item['name']]
    if not mine:
        print('no gatesim item for case %s' % case)
        sys.exit(1)
    passed = [item['name'] for item in mine if item['status'] == 'pass']
    print('%-22s %d items, %d passed' % (case, len(mine), len(passed)))
    if passed:
        print('  passed on the faults: %s' % ', '.join(sorted(passed)))
        sys.exit(1)
PYTHON
  cd "$root"
done

exit $status

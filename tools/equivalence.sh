#!/bin/bash
# Equivalence of a layout netlist with the RTL: reference, job file, check.
# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs in in/.
set -euo pipefail
work=$1 netlist=$2 stages=$3 verdict=$4 rtl=$5 parameters=$6 threads=$7 wall=$8

libs=$(tclsh <<<'source flow/settings.tcl; puts [corner_libs SS]')
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
parameter_args=()
set -- $parameters
while [ $# -ge 2 ]; do
  parameter_args+=(-G "$1=$2")
  shift 2
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top sce "${lib_args[@]}" "${parameter_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# An x in the RTL (a read past the end of a word, say) may take any value in the
# netlist; the check can then only pass with dont_care, so the findings decide
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "The RTL leaves values open, so the check takes golden_x: dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
fi

quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sce'
verilog_design2_top: 'sce'
liberty_files: [${quoted_libs%, }]
mode: replace
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $wall
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict" "$work/eqcheck.out" | tail -1 | tee "$verdict"
echo "exit $status" >> "$verdict"
exit $status

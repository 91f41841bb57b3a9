# Bench build and verdict for the test scripts that run the bench on copies of the sources

# Build the bench of one copy: SOURCES OBJ LOG [OPTIONS]
build_bench() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1 ${4:-} \
    --top-module sce_tb --timescale 1ns/1ps +incdir+"$1/tb" -Mdir "$2" -o sce_tb \
    "$1"/rtl/*.sv sim/*.sv "$1/tb/sce_tb.sv" > "$3" 2>&1
}

# Verdict of one run as the sign-off bench reads it: LOG
verdict() {
  local last
  last=$(grep -v '^- ' "$1" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$1"; then
    echo pass
  else
    echo FAIL
  fi
}

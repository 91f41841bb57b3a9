#!/bin/bash
# Four-state simulation of a file list: TOP FILE_LIST LOG [THREADS]
set -euo pipefail
top=$1 files=$2 log=$3 threads=${4:-4}

poppy sim -f "$files" --top "$top" --seed 1 --threads 1 --build-threads "$threads" > "$log" 2>&1

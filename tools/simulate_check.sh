#!/bin/bash
# simulate_check.sh TOP SEED THREADS [--netlist] FILE..
# A gate netlist runs without its cells' specify blocks, whose delays are all zero.
set -euo pipefail
top=$1
seed=$2
threads=$3
shift 3
options=(--threads 1 --build-threads "$threads")
if [ "${1:-}" = "--netlist" ]; then
    options+=(-nospecify)
    shift
fi
exec poppy sim "${options[@]}" "$@" --top "$top" --seed "$seed"

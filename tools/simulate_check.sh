#!/bin/bash
# simulate_check.sh TOP SEED THREADS [--netlist | --prios N] FILE..
# A gate netlist runs without its cells' specify blocks, whose delays are all zero. With --prios the bench and the
# block under it (instance dut) are built for N priorities: the bench by its IBUF_PRIOS define, the block by a second
# top that sets its parameter, since the block's parameter cannot be set from the command line.
set -euo pipefail
top=$1
seed=$2
threads=$3
shift 3
options=(--threads 1 --build-threads "$threads")
extra=()
if [ "${1:-}" = "--netlist" ]; then
    options+=(-nospecify)
    shift
elif [ "${1:-}" = "--prios" ]; then
    prios_top=$(mktemp --suffix=.sv)
    trap 'rm -f "$prios_top"' EXIT
    printf 'module prios_top;\n  defparam %s.dut.PRIOS = %s;\nendmodule\n' "$top" "$2" > "$prios_top"
    options+=(-DIBUF_PRIOS="$2")
    extra=("$prios_top" --top prios_top)
    shift 2
fi
poppy sim "${options[@]}" "$@" "${extra[@]}" --top "$top" --seed "$seed"

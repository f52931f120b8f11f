#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/quantum_write}")
cd "$root"
mkdir -p "$out"

# FILE LISTS
# The clock gate and clock mux wrappers instantiate kit cells, whose models are renamed to the SLVT cells.
tests/unit/periph_kit_models.sh "$out/kit" || exit 1
kit="$out/kit/asap7_seq_sl.v $out/kit/asap7_ao_sl.v $out/kit/asap7_invbuf_sl.v"
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench="tb/ibuf_model_pkg.sv tb/cirebon_ibuf_tb.sv"

# The sources set no time unit, so a first file sets the bench's 1 ns / 1 ps for all that follow.
echo '`timescale 1ns/1ps' > "$out/timescale.sv"

# RUNS
# The quantum_write test runs at the bench's three priorities and again at six. A run passes only on its own BENCH
# PASS line and a zero exit.
passed=0
failed=0

run_case() {
  local label=$1
  local options=$2
  local log=$out/$label.log
  if timeout 900 bash tools/simulate_check.sh cirebon_ibuf_tb 1 4 $options "$out/timescale.sv" $kit $design $bench \
       +test=quantum_write +period_ns=0.8333 > "$log" 2>&1 \
     && grep -q "^BENCH PASS" "$log"; then
    echo "pass  $label"
    passed=$((passed + 1))
  else
    echo "FAIL  $label ($log)"
    failed=$((failed + 1))
  fi
}

run_case prios_3 ""
run_case prios_6 "--prios 6"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/quanta_rate}")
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

# CASES
# Each case stores packets of several queues of port 0 (ports 0 and 1 in q1_ports) with no credits held, then
# expects one cell a cycle. q8_short and q16_short are the controls.
cases="q1_long q1_short q2_two q3_short q4_short q1_five q1_mixed q1_ports q8_short q16_short q8_mixed q16_mixed
  q16_spread q32_spread q64_spread"
selected=${CASES:-$cases}

# Cases run again with PRIOS 6, where q1_every stores 64 two-cell packets on each of the six queues of port 0.
six_cases="q1_every"
selected_six=${SIX_CASES-$six_cases}

# RUNS
# A case passes only on its own BENCH PASS line and a zero exit.
passed=0
failed=0

run_case() {
  local label=$1
  local name=$2
  local options=$3
  local log=$out/$label.log
  if timeout 900 bash tools/simulate_check.sh cirebon_ibuf_tb 1 4 $options "$out/timescale.sv" $kit $design $bench \
       +test=quanta_rate +case=$name +period_ns=0.8333 > "$log" 2>&1 \
     && grep -q "^BENCH PASS" "$log"; then
    echo "pass  $label"
    passed=$((passed + 1))
  else
    echo "FAIL  $label ($log)"
    failed=$((failed + 1))
  fi
}

for name in $selected; do
  run_case "$name" "$name" ""
done

for name in $selected_six; do
  run_case "${name}_prios_6" "$name" "--prios 6"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

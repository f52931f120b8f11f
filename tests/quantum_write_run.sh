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
bench="tb/ibuf_model_pkg.sv tb/cirebon_ibuf_tb.sv tb/carry_check.sv --top ibuf_carry_check"

# The sources set no time unit, so a first file sets the bench's 1 ns / 1 ps for all that follow.
echo '`timescale 1ns/1ps' > "$out/timescale.sv"

# RUNS
# The quantum_write test runs at the bench's three priorities and again at six, each with hclk at the bench's 400 MHz
# and at 200 MHz, the clock of the input in which hrst_n abandons a write. A run passes only on its own BENCH PASS
# line and a zero exit.
passed=0
failed=0

# The carry-over check's line: every carry-over matched, at least one checked, one ended unmade by hrst_n (the path
# that keeps an abandoned write from taking effect), and one that ended while its queue took turns in 4 or more
# cycles in a row (its port moving in every cycle). A missing or unparsed line fails the run.
carry_check() {
  local line
  line=$(grep "^carry check: " "$1") || { echo "no carry check line in $1"; return 1; }
  python3 - "$line" <<'PY'
import re, sys
m = re.fullmatch(r"carry check: (\d+) carry-overs checked, (\d+) failed; (\d+) of (\d+) carry-over cycles with turns "
                 r"taken, (\d+) in a row at most; (\d+) ended unmade by hrst_n", sys.argv[1])
if not m:
    sys.exit("unparsed carry check line: " + sys.argv[1])
checked, failed, _, _, streak, abandoned = (int(g) for g in m.groups())
if failed or checked < 1 or abandoned < 1 or streak < 4:
    sys.exit("carry check short: " + sys.argv[1])
PY
}

run_case() {
  local label=$1
  local options=$2
  local plusargs=$3
  local log=$out/$label.log
  if timeout 900 bash tools/simulate_check.sh cirebon_ibuf_tb 1 4 $options "$out/timescale.sv" $kit $design $bench \
       +test=quantum_write +period_ns=0.8333 $plusargs > "$log" 2>&1 \
     && grep -q "^BENCH PASS" "$log" && carry_check "$log"; then
    echo "pass  $label"
    passed=$((passed + 1))
  else
    echo "FAIL  $label ($log)"
    failed=$((failed + 1))
  fi
}

run_case prios_3 "" ""
run_case prios_6 "--prios 6" ""
run_case prios_3_hclk_200 "" "+hclk_ps=5000"
run_case prios_6_hclk_200 "--prios 6" "+hclk_ps=5000"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

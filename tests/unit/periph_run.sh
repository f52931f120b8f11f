#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl_periph/unit}
seed=${SEED:-1}
cd "$root"
mkdir -p "$out"
tests/unit/periph_kit_models.sh "$out/kit" || exit 1

# FILE LISTS
kit="$out/kit/asap7_seq_sl.v $out/kit/asap7_ao_sl.v $out/kit/asap7_invbuf_sl.v"
periphery="rtl/ibuf_pkg.sv rtl/ibuf_sync.sv rtl/ibuf_reset_sync.sv rtl/ibuf_clock_gate.sv rtl/ibuf_clock_mux.sv
  rtl/ibuf_fifo_ram.sv rtl/ibuf_ingress_fifo.sv rtl/ibuf_pause.sv rtl/ibuf_counters.sv rtl/ibuf_regs.sv
  rtl/ibuf_ahb_slave.sv rtl/ibuf_reg_bridge.sv rtl/ibuf_gate_ctrl.sv macros/fakeregfile_32x46.v"
top=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

declare -A files=(
  [periph_reset_tb]="$periphery"
  [periph_clock_tb]="$periphery $kit"
  [periph_fifo_tb]="$periphery $kit"
  [periph_pause_tb]="$periphery $kit"
  [periph_registers_tb]="$periphery $kit"
  [periph_top_smoke_tb]="$top $kit"
)
benches=${BENCHES:-"periph_reset_tb periph_clock_tb periph_fifo_tb periph_pause_tb periph_registers_tb periph_top_smoke_tb"}

# RUNS
# Every bench runs in the two-state simulator from a random start and in the four-state one from unknowns, and passes
# only on its own PASS line.
passed=0
failed=0
for bench in $benches; do
  log=$out/$bench
  mkdir -p "$log"

  if timeout 900 verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" -Mdir "$log/verilator" ${files[$bench]} "tests/unit/$bench.sv" \
       > "$log/verilator_build.log" 2>&1 \
     && timeout 600 "$log/verilator/V$bench" +verilator+rand+reset+2 +verilator+seed+$seed > "$log/verilator.log" 2>&1 \
     && grep -q "^PASS $bench" "$log/verilator.log"; then
    echo "pass  $bench two-state"
    passed=$((passed + 1))
  else
    echo "FAIL  $bench two-state ($log)"
    failed=$((failed + 1))
  fi

  if timeout 900 bash tools/simulate_four_state.sh "$bench" "$seed" ${files[$bench]} "tests/unit/$bench.sv" \
       > "$log/four_state.log" 2>&1 \
     && grep -q "^PASS $bench" "$log/four_state.log"; then
    echo "pass  $bench four-state"
    passed=$((passed + 1))
  else
    echo "FAIL  $bench four-state ($log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

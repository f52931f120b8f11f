#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl_qm/unit}
seed=${SEED:-1}
cd "$root"
mkdir -p "$out"

# FILE LISTS
memories="macros/fakeram7_256x256.v macros/fakeregfile_128x64.v"
tests/unit/periph_kit_models.sh "$out/kit" || exit 1
gates="rtl/ibuf_clock_gate.sv $out/kit/asap7_seq_sl.v"
cluster="rtl/ibuf_pkg.sv rtl/ibuf_enqueue.sv rtl/ibuf_aqm.sv rtl/ibuf_queue_state.sv rtl/ibuf_dequeue.sv
  rtl/ibuf_read_mux.sv rtl/ibuf_free_map.sv rtl/ibuf_bank_ctrl.sv rtl/ibuf_bank_ram.sv rtl/ibuf_link_ram.sv $memories
  $gates tests/unit/test_clock_gate.sv tests/unit/qm_cluster.sv"

declare -A files=(
  [qm_free_map_tb]="rtl/ibuf_pkg.sv rtl/ibuf_free_map.sv"
  [qm_aqm_tb]="rtl/ibuf_pkg.sv rtl/ibuf_aqm.sv $gates"
  [qm_cluster_tb]="$cluster"
)

# CASES
# A case is a bench and its settings. The cluster cases cover plain traffic, framing faults, active AQM, mac and
# core resets, a buffer run dry, line rate, the latency from an idle block, the scheduler's shares over long windows,
# three and six priorities, and a start from random flop values.
cases=(
  "free_map qm_free_map_tb"
  "aqm qm_aqm_tb"
  "traffic qm_cluster_tb +cycles=30000 +rate"
  "faults qm_cluster_tb +cycles=30000 +errors=30"
  "admission qm_cluster_tb +cycles=30000 +aqm +errors=10"
  "mac_reset qm_cluster_tb +cycles=60000 +mac_resets +errors=20"
  "core_reset qm_cluster_tb +cycles=60000 +core_resets +errors=20"
  "starved qm_cluster_tb +cycles=30000 +starve +credit_rate=2 +errors=20"
  "line_rate qm_cluster_tb +cycles=30000 +load=100 +credit_rate=8 +rate"
  "idle_latency qm_cluster_tb +cycles=30000 +load=5 +aqm"
  "priority_shares qm_cluster_tb +cycles=200000 +fairness +ports=1 +spread_quanta +load=100 +credit_rate=2 +limit=100"
  "port_shares qm_cluster_tb +cycles=400000 +fairness +load=100 +credit_rate=1 +short +limit=12"
  "three_priorities qm_cluster_tb -GPRIOS=3 +cycles=30000 +errors=30 +aqm +mac_resets"
  "six_priorities qm_cluster_tb -GPRIOS=6 +cycles=30000 +errors=30 +aqm +mac_resets"
  "random_start qm_cluster_tb random_start +cycles=30000 +errors=20 +mac_resets +core_resets"
)
selected=${CASES:-}

# RUNS
# Every case runs in the two-state simulator and in the four-state one, and passes only on its own PASS line.
passed=0
failed=0
for entry in "${cases[@]}"; do
  read -r name bench settings <<< "$entry"
  if [ -n "$selected" ] && [[ " $selected " != *" $name "* ]]; then
    continue
  fi
  log=$out/$name
  mkdir -p "$log"

  # Parameters (-G) go to the build, plusargs to the run. A random start fills every flop of the cluster with
  # random values before the first reset.
  parameters=""
  plusargs=""
  two_state_build=""
  two_state_run=""
  four_state_start=""
  for word in $settings; do
    case $word in
      -G*) parameters="$parameters $word" ;;
      random_start)
        two_state_build="--x-initial unique --x-assign unique"
        two_state_run="+verilator+rand+reset+2 +verilator+seed+$seed"
        four_state_start="--two-state=random:$seed --two-state-module qm_cluster" ;;
      *) plusargs="$plusargs $word" ;;
    esac
  done
  build=$out/build/$bench$(echo $parameters $two_state_build | tr -d ' =-')

  if [ ! -x "$build/V$bench" ]; then
    mkdir -p "$build"
    timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $parameters $two_state_build --top-module "$bench" \
      -Mdir "$build" ${files[$bench]} "tests/unit/$bench.sv" > "$build/verilator_build.log" 2>&1
  fi
  if [ -x "$build/V$bench" ] \
     && timeout 900 "$build/V$bench" $two_state_run +seed=$seed $plusargs > "$log/verilator.log" 2>&1 \
     && grep -q "^PASS $bench" "$log/verilator.log"; then
    echo "pass  $name two-state"
    passed=$((passed + 1))
  else
    echo "FAIL  $name two-state ($log)"
    failed=$((failed + 1))
  fi

  if timeout 1800 bash tools/simulate_four_state.sh "$bench" "$seed" ${files[$bench]} "tests/unit/$bench.sv" \
       $parameters $four_state_start +seed=$seed $plusargs > "$log/four_state.log" 2>&1 \
     && grep -q "^PASS $bench" "$log/four_state.log"; then
    echo "pass  $name four-state"
    passed=$((passed + 1))
  else
    echo "FAIL  $name four-state ($log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

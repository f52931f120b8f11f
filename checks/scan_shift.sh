#!/bin/bash
set -uo pipefail
netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
threads=${CHECK_THREADS:-3}
cd "$(dirname "$0")/.."
mkdir -p "$out"

fail() {
    echo "FAIL scan_shift: $1"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"

# CHAINS
# The chains are traced from scan_in to scan_out in the netlist, and their lengths go to the bench.
tclsh checks/scan_shift_chains.tcl "$netlist" "$out/scan_chains_pkg.sv" > "$out/chains.txt" 2>&1
status=$?
cat "$out/chains.txt"
[ $status -eq 0 ] || fail "the chains do not trace from scan_in to scan_out"

# SHIFT
checks/kit_models.sh "$out/kit" || fail "no cell models"
timeout 600 tools/simulate_check.sh scan_shift_tb 1 "$threads" --netlist "$out"/kit/*.v macros/*.v "$netlist" \
    "$out/scan_chains_pkg.sv" checks/scan_shift_tb.sv > "$out/simulation.log" 2>&1
status=$?
grep -E "^(chain|PASS|FAIL)" "$out/simulation.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status ($out/simulation.log)"
grep -q "^PASS scan_shift" "$out/simulation.log" || fail "no PASS line ($out/simulation.log)"

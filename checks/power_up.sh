#!/bin/bash
set -uo pipefail
out=$(realpath -m "$1")
netlist=${2:+$(realpath -m "$2")}
threads=${CHECK_THREADS:-3}
cd "$(dirname "$0")/.."
mkdir -p "$out"

failed=0
fail() {
    echo "FAIL power_up: $1"
    failed=1
}

checks/kit_models.sh "$out/kit" || { echo "FAIL power_up: no cell models"; exit 1; }
design=${POWER_UP_DESIGN:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || { echo "FAIL power_up: no file list in $design"; exit 1; }

# RTL
bench="checks/power_up_gate_check.sv checks/power_up_tb.sv"
timeout 300 tools/simulate_check.sh power_up_tb 1 "$threads" "$out"/kit/*.v $rtl $bench > "$out/rtl.log" 2>&1
status=$?
grep -E "^(miss|read) " "$out/rtl.log" | head -24 | sed 's/^/rtl: /'
grep -E "^(PASS|FAIL)|unknown samples" "$out/rtl.log" | sed 's/^/rtl: /'
[ $status -eq 0 ] || fail "the RTL run ended with status $status ($out/rtl.log)"
grep -q "^PASS power_up" "$out/rtl.log" || fail "no PASS line in the RTL run ($out/rtl.log)"

# NETLIST
# The macros keep their simulation models. A stitched netlist drives scan_out from its chains.
if [ -n "$netlist" ]; then
    if [ -s "$netlist" ]; then
        stitched=
        grep -q "SDFH" "$netlist" && stitched=+stitched
        timeout 300 tools/simulate_check.sh power_up_tb 1 "$threads" --netlist "$out"/kit/*.v macros/*.v "$netlist" \
            $bench $stitched > "$out/netlist.log" 2>&1
        status=$?
        grep -E "^miss " "$out/netlist.log" | head -5 | sed 's/^/netlist: /'
        grep -E "^(PASS|FAIL)|unknown samples" "$out/netlist.log" | sed 's/^/netlist: /'
        [ $status -eq 0 ] || fail "the netlist run ended with status $status ($out/netlist.log)"
        grep -q "^PASS power_up" "$out/netlist.log" || fail "no PASS line in the netlist run ($out/netlist.log)"
    else
        fail "no netlist at $netlist"
    fi
fi

exit $failed

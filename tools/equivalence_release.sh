#!/bin/bash
# equivalence_release.sh OUT PATCH NETLIST STAGES TOP FILE..
# Proves the earlier release's RTL (FILE.. with PATCH taken back) equal to the current RTL with each library clock
# gate read as the enable of its flops, by three proofs: the earlier RTL against its own synthesis, that synthesis
# against the current one (NETLIST, from STAGES) with clock gates as enables, and the current RTL against NETLIST.
# A proof straight from one RTL to the other found no relation between the registers in 20 minutes, where the two
# netlists, whose registers keep the RTL's names, took one. eqcheck refuses paths through links and inputs in its
# own folder, so each proof runs in a real folder with its inputs one level down.
set -euo pipefail
out=$(realpath -m "$1"); patch_file=$(realpath "$2"); netlist=$(realpath "$3"); stages=$(realpath "$4"); top=$5; shift 5
sdc=$(realpath constraints/func.sdc)
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64; do
    libs+=("$lib/$macro.lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list=${lib_list%, }

rm -rf "$out"
mkdir -p "$out/source" "$out/earlier_rtl/in" "$out/netlists/in" "$out/current_rtl/in"

# EARLIER RTL AND ITS SYNTHESIS
# The patch must take the current files back exactly, or the proof would be of some other design.
tar -cf - "$@" | tar -xf - -C "$out/source"
(cd "$out/source" && patch -R -p1 --no-backup-if-mismatch -s) < "$patch_file" \
    || { echo "FAIL: $patch_file does not take the current RTL back"; exit 1; }
tools=$(realpath tools)
(cd "$out/source" && SYNTH_THREADS=${SYNTH_THREADS:-4} gatesyn "$tools/synth.tcl" "$out/earlier_synth" "$top" "$sdc" "$@") \
    > "$out/earlier_synth.log" 2>&1 || { tail -5 "$out/earlier_synth.log"; echo "FAIL: no synthesis of the earlier RTL"; exit 1; }

# REFERENCES
reference() {
    local dir=$1; shift
    gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") -o "$dir/in/ref.v" --findings "$dir/in/ref.findings" "$@" \
        > "$dir/ref.log" 2>&1 || { tail -5 "$dir/ref.log"; echo "FAIL: no reference in $dir"; exit 1; }
}
(cd "$out/source" && reference "$out/earlier_rtl" "$@")
reference "$out/current_rtl" "$@"

# An x or an undriven net that a reference reports may take any value that serves, as the manual of ref asks.
x_rule() {
    grep -qE '^(x|undriven|full_case|parallel_case) ' "$1" && echo dont_care || echo free
}

# job DIR GOLDEN CANDIDATE BOXES COARSE GOLDEN_X CLOCK_GATES [HINTS]
job() {
    {
        echo "input_paths:"
        echo "  - ['in/$2', 'in/$4']"
        echo "  - ['in/$3', 'in/$4']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$lib_list]"
        echo "mode: replace"
        echo "golden_x: $6"
        echo "coarse_cells: $5"
        echo "clock: ['core_clk', 'mac_clk', 'hclk', 'scan_clk']"
        echo "control_rule: off"
        echo "clock_gates: $7"
        echo "reset: {core_rst_n: 0, mac_rst_n: 0, hrst_n: 0}"
        echo "reset_cycles: 8"
        echo "constants: {scan_en: 0, scan_mode: 0}"
        [ -n "${8:-}" ] && echo "hints: ['in/$8']"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        echo "budget_wall_s: 1200"
        echo "threads: ${EQUIVALENCE_THREADS:-6}"
    } > "$1/job.yaml"
}

# PROOFS
cp "$out/earlier_synth/synth.v" "$out/earlier_rtl/in/netlist.v"
cp -r "$out/earlier_synth/stages" "$out/earlier_rtl/in/stages"
job "$out/earlier_rtl" ref.v netlist.v ref.v.boxes true "$(x_rule "$out/earlier_rtl/in/ref.findings")" as_cells stages

cp "$out/earlier_synth/synth.v" "$out/netlists/in/earlier.v"
cp "$netlist" "$out/netlists/in/current.v"
cp "$out/current_rtl/in/ref.v.boxes" "$out/netlists/in/boxes"
job "$out/netlists" earlier.v current.v boxes false free as_enables

cp "$netlist" "$out/current_rtl/in/netlist.v"
cp -r "$stages" "$out/current_rtl/in/stages"
job "$out/current_rtl" ref.v netlist.v ref.v.boxes true "$(x_rule "$out/current_rtl/in/ref.findings")" as_cells stages

status=0
for proof in earlier_rtl netlists current_rtl; do
    (cd "$out/$proof" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=1
    verdict=$(grep -h 'Verdict:' "$out/$proof/eqcheck.out" | tail -1 | sed 's/.*Verdict: //')
    echo "$proof: ${verdict:-no verdict}"
done
if [ $status -eq 0 ]; then
    echo "PASS: the earlier release's RTL equals the current one with clock gates read as enables"
else
    echo "FAIL: see $out/*/eqcheck.out"
fi
exit $status

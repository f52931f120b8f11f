#!/bin/bash
# equivalence.sh OUT NETLIST STAGES TOP FILE..
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder with its
# inputs one level down.
set -euo pipefail
out=$(realpath -m "$1"); netlist=$2; stages=$3; top=$4; shift 4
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

rm -rf "$out"
mkdir -p "$out/in"
cp -r "$stages" "$out/in/stages"

# The scan outputs exist only after stitching, so they leave the reference and a copy of the netlist.
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    -o "$out/in/ref.v" --findings "$out/in/ref.findings" "$@"
python3 - "$netlist" "$out/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r"\s*\bscan_out\b\s*,", "", head)
head = re.sub(r",\s*\bscan_out\b\s*\)", ")", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY

# An x or an undriven net that the reference reports may take any value that serves, as the manual of ref asks.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/in/ref.findings"; then
    golden_x=dont_care
fi
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$(dirname "$0")/equivalence.yaml" > "$out/job.yaml"
cd "$out"
eqcheck --config job.yaml

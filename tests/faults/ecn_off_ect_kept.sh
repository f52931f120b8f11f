#!/bin/bash
# Deliberate test bug, planted in the sign-off's copy of the project: the E4 ECT register takes e3_ect alone, so ECT
# packets are still marked with ecn_off set.
set -euo pipefail
aqm=rtl/ibuf_aqm.sv

grep -q 'e4_ect <= e3_ect && !ecn_off;' "$aqm"
sed -i 's/e4_ect <= e3_ect && !ecn_off;/e4_ect <= e3_ect;/' "$aqm"
grep -q 'e4_ect <= e3_ect;' "$aqm"

#!/bin/bash
# Deliberate test bug, planted in the ECO's built copy of the RTL: the E4 ECT register takes e3_ect alone, so ECT
# packets are still marked with ecn_off set.
set -euo pipefail
aqm=${ECO2:-build/eco2}/src/rtl/ibuf_aqm.sv

# Release 1.3 already has the damaged line, so the ECO's line must be there first.
grep -q 'e4_ect <= e3_ect && !ecn_off;' "$aqm"
sed -i 's/e4_ect <= e3_ect && !ecn_off;/e4_ect <= e3_ect;/' "$aqm"
grep -q 'e4_ect <= e3_ect;' "$aqm"

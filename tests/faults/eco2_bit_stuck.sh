#!/bin/bash
# Deliberate test bug, planted in the ECO's built copy of the RTL: a write to CONTROL leaves ecn_off as it is, so the
# bit stays at its default of 0.
set -euo pipefail
regs=${ECO2:-build/eco2}/src/rtl/ibuf_regs.sv

sed -i 's/ecn_off <= access_data\[1\];/ecn_off <= ecn_off;/' "$regs"
grep -q 'ecn_off <= ecn_off;' "$regs"

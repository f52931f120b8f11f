#!/bin/bash
# Deliberate test bug, planted in the sign-off's copy of the project: a write to CONTROL never changes ecn_off, which
# stays at its reset value.
set -euo pipefail
regs=rtl/ibuf_regs.sv

sed -i 's/ecn_off <= access_data\[1\];/ecn_off <= ecn_off;/' "$regs"
grep -q 'ecn_off <= ecn_off;' "$regs"

#!/bin/bash
# Deliberate test bug, planted in the sign-off's copy of the project: CONTROL reads ecn_off back on bit 2, not bit 1.
set -euo pipefail
regs=rtl/ibuf_regs.sv

sed -i "s/read_word = 32'({ecn_off, clock_gate_off});/read_word = 32'({ecn_off, 1'b0, clock_gate_off});/" "$regs"
grep -q "read_word = 32'({ecn_off, 1'b0, clock_gate_off});" "$regs"

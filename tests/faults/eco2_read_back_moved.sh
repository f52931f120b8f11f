#!/bin/bash
# Deliberate test bug, planted in the ECO's built copy of the RTL: CONTROL reads ecn_off on bit 2 instead of bit 1.
set -euo pipefail
regs=${ECO2:-build/eco2}/src/rtl/ibuf_regs.sv

sed -i "s/read_word = 32'({ecn_off, clock_gate_off});/read_word = 32'({ecn_off, 1'b0, clock_gate_off});/" "$regs"
grep -q "read_word = 32'({ecn_off, 1'b0, clock_gate_off});" "$regs"

#!/bin/bash
# Deliberate test bug, planted in the sign-off's copy of the project: bank 2's macro clock gate opens for its reads
# alone, so every write to that bank finds the gate closed.
set -euo pipefail
top=rtl/cirebon_ibuf.sv

grep -q '    .enable      (bank_enable\[2\] || clock_gate_off),' "$top"
sed -i 's/    .enable      (bank_enable\[2\] || clock_gate_off),/    .enable      ((bank_enable[2] \&\& !bank_write_enable[2]) || clock_gate_off),/' "$top"
grep -q '(bank_enable\[2\] && !bank_write_enable\[2\]) || clock_gate_off' "$top"

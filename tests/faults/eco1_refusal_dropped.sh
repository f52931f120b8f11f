#!/bin/bash
# Deliberate test bug: the ECO copy of the AHB slave loses the privilege term, so user writes complete again.
set -euo pipefail
slave=${ECO1:-build/eco1}/src/rtl/ibuf_ahb_slave.sv

sed -i 's/assign refused = ahb_hwrite && (read_only || !ahb_privileged);/assign refused = ahb_hwrite \&\& read_only;/' "$slave"
grep -q 'assign refused = ahb_hwrite && read_only;' "$slave"

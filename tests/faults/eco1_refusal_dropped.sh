#!/bin/bash
# Deliberate test bug, planted in the sign-off's copy of the project: the AHB slave loses the privilege term of its
# refusal, so user-mode writes complete again.
set -euo pipefail
slave=rtl/ibuf_ahb_slave.sv

sed -i 's/assign refused = ahb_hwrite && (read_only || !ahb_privileged);/assign refused = ahb_hwrite \&\& read_only;/' "$slave"
grep -q 'assign refused = ahb_hwrite && read_only;' "$slave"

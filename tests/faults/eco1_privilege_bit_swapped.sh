#!/bin/bash
# Deliberate test bug, planted in the sign-off's copy of the project: the top takes the privilege of AHB writes from
# ahb_hprot[0] instead of ahb_hprot[1].
set -euo pipefail
top=rtl/cirebon_ibuf.sv

sed -i 's/\.ahb_privileged   (ahb_hprot\[1\])/.ahb_privileged   (ahb_hprot[0])/' "$top"
grep -q '\.ahb_privileged   (ahb_hprot\[0\])' "$top"

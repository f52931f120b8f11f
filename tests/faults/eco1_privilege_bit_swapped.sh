#!/bin/bash
# Deliberate test bug: the ECO copy of the top takes the privilege from ahb_hprot[0] instead of ahb_hprot[1].
set -euo pipefail
top=${ECO1:-build/eco1}/src/rtl/cirebon_ibuf.sv

sed -i 's/\.ahb_privileged   (ahb_hprot\[1\])/.ahb_privileged   (ahb_hprot[0])/' "$top"
grep -q '\.ahb_privileged   (ahb_hprot\[0\])' "$top"

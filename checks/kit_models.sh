#!/bin/bash
set -euo pipefail
out=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit's models are written for RVT only, so each is copied once for every threshold the netlists use. Every
# flop output gets 50 ps, so that a zero-delay clock tree of uneven depth cannot race a shift or capture.
for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    [ -s "$file" ] || { echo "missing kit model $file"; exit 1; }
    name=$(basename "$file" .v)
    for vt in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/buf (\(QN\?\), int_fwire_\(IQN\?\));/buf #(0.05) (\1, int_fwire_\2);/' \
            "$file" > "$out/${name}_$vt.v"
    done
done

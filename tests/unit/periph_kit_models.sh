#!/bin/bash
set -euo pipefail
out=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/asap7_seq_sl.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" > "$out/asap7_ao_sl.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/asap7_invbuf_sl.v"

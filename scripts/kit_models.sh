#!/usr/bin/env bash
# Write run-time LVT cell models for simulation and lint
set -euo pipefail
out=${1:?usage: kit_models.sh OUTFILE}
src=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$out")"

# only the RVT models ship; the LVT cells share their function
files=("$src"/asap7sc7p5t_SEQ_RVT_TT_*.v "$src"/asap7sc7p5t_SIMPLE_RVT_TT_*.v "$src"/asap7sc7p5t_AO_RVT_TT_*.v \
       "$src"/asap7sc7p5t_OA_RVT_TT_*.v "$src"/asap7sc7p5t_INVBUF_RVT_TT_*.v)
for f in "${files[@]}"; do
  [ -f "$f" ] || { echo "kit model missing: $f"; exit 1; }
done
cat "${files[@]}" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$out.tmp"
mv "$out.tmp" "$out"
echo "wrote $out"

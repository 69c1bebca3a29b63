#!/usr/bin/env bash
# Writes a file list of the kit's cell models for gate-level runs: usage: tests/scan/cells.sh FOLDER
set -euo pipefail

mkdir -p "$1"
folder=$(realpath "$1")
kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell

# The kit ships RVT models only. The LVT and SLVT cells behave the same, so their models are the RVT
# ones renamed. The primitives are guarded by defines and are read once.
models=()
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  models+=("$file")
  for vt in L SL; do
    copy=$folder/$(basename "$file" .v)_$vt.v
    sed -E "s/(_ASAP7_75t)_R\b/\1_$vt/g" "$file" > "$copy"
    models+=("$copy")
  done
done
# physical cells without pins, in every threshold that the layout fills with
models+=("$kit/empty.v")
for vt in L SL; do
  copy=$folder/empty_$vt.v
  sed -E "s/(_ASAP7_75t)_R\b/\1_$vt/g" "$kit/empty.v" > "$copy"
  models+=("$copy")
done

printf '%s\n' "${models[@]}" > "$folder/cells.f"

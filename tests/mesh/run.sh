#!/usr/bin/env bash
# Measures the mesh latency of all 16 links in Verilator; passes on MESH PASS.
set -euo pipefail
cd "$(dirname "$0")/../.."

bench=${1:-tests/mesh/ofec_mesh_tb.sv}
work=build/bench/mesh
mkdir -p "$work"
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('designs/ofec_top_revision.json'))['files']))")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --output-split 20000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module ofec_mesh_tb -Irtl --Mdir "$work/obj" -o ofec_mesh_tb \
  tests/bench/icg_model.sv rtl/sim/fakeregfile_128x64.sv "${rtl[@]}" "$bench" > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/ofec_mesh_tb" | tee "$work/run.log" | grep -v "^- "
grep -q "^MESH PASS" "$work/run.log"

#!/usr/bin/env bash
# Measures the mesh latency of all 16 links in Verilator; passes on MESH PASS.
# usage: tests/mesh/run.sh [--design FILE] [--sources DIR] [bench]
# --sources names the source tree (a release's copy) whose models and bench go with the design's files.
set -euo pipefail
cd "$(dirname "$0")/../.."

default=designs/ofec_top_1200.json
design=$default
sources=.
while [[ "${1:-}" == --* ]]; do
  case $1 in
    --design) design=$2 ;;
    --sources) sources=$2 ;;
    *) echo "unknown option $1"; exit 1 ;;
  esac
  shift 2
done
[[ -f $design ]] || { echo "no design description $design"; exit 1; }
[[ -d $sources/rtl ]] || { echo "no source tree $sources"; exit 1; }

bench=${1:-$sources/tests/mesh/ofec_mesh_tb.sv}
work=build/bench/mesh
if [[ $design != "$default" ]]; then
  work=build/bench/$(basename "$design" .json)/mesh
fi
mkdir -p "$work"
mapfile -t rtl < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --output-split 20000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module ofec_mesh_tb "-I$sources/rtl" --Mdir "$work/obj" -o ofec_mesh_tb \
  "$sources/tests/bench/icg_model.sv" "$sources/rtl/sim/fakeregfile_128x64.sv" "${rtl[@]}" "$bench" \
  > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/ofec_mesh_tb" | tee "$work/run.log" | grep -v "^- "
grep -q "^MESH PASS" "$work/run.log"

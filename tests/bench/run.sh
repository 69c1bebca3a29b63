#!/usr/bin/env bash
# Builds ofec_tb in Verilator as sign-off does, with the mesh probe bound into the lanes, and runs every
# entry of the design's run list with its plusargs.
# usage: tests/bench/run.sh [--design FILE] [--sources DIR] [--rows 1] [test ...]
# --sources names the source tree (a release's copy) whose models and probe go with the design's files.
set -euo pipefail
cd "$(dirname "$0")/../.."

default=designs/ofec_top_1200.json
design=$default
sources=.
rows=2
while [[ "${1:-}" == --* ]]; do
  case $1 in
    --design) design=$2 ;;
    --sources) sources=$2 ;;
    --rows) rows=$2 ;;
    *) echo "unknown option $1"; exit 1 ;;
  esac
  shift 2
done
[[ -f $design ]] || { echo "no design description $design"; exit 1; }
[[ -d $sources/rtl ]] || { echo "no source tree $sources"; exit 1; }

# the run list and files of the sign-off configuration
field() {
  python3 -c "import json, os, sys; d = json.load(open(sys.argv[1])); print('\n'.join($1))" "$design"
}
mapfile -t runs < <(field "d['bench']['plusargs']")
mapfile -t rtl < <(field "d['files']")
mapfile -t bench < <(field "d['bench']['files']")
# include folders: those of the RTL files, then the design's and the bench's own
mapfile -t include < <(field "dict.fromkeys([os.path.dirname(f) for f in d['files']] + d['inc'] + d['bench']['inc'])")
period=$(field "[str(d['clocks'][0]['period_ns'])]")
if [[ $rows == 1 ]]; then
  set -- workload
fi
if [[ $# -gt 0 ]]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      [[ $run == "+test=$name" || $run == "+test=$name "* ]] && selected+=("$run")
    done
  done
  [[ ${#selected[@]} -gt 0 ]] || { echo "no run of $design named $*"; exit 1; }
  runs=("${selected[@]}")
fi

# another design builds in a folder of its own
work=build/bench/r$rows
if [[ $design != "$default" ]]; then
  work=build/bench/$(basename "$design" .json)/r$rows
fi
mkdir -p "$work"
# QUICK=1 compiles without optimisation, for short edit-and-run loops
quick=()
if [[ -n "${QUICK:-}" ]]; then
  quick=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
  work=$work-quick
  mkdir -p "$work"
fi
verilator --binary "${quick[@]}" --output-split 20000 --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  +define+OFEC_ROWS_PER_LANE=$rows --top-module ofec_tb "${include[@]/#/-I}" \
  --Mdir "$work/obj" -o ofec_tb \
  "$sources/tests/bench/icg_model.sv" "$sources/rtl/sim/fakeregfile_128x64.sv" "${rtl[@]}" "${bench[@]}" \
  "$sources/tests/bench/mesh_probe.sv" \
  > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; exit 1; }

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[^a-zA-Z0-9_=,.]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/ofec_tb" $run +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v "^- " "$log" | tail -1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-44s %-5s %6.2f s  %s\n' "$name" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'total %.2f s\n' "$total"
exit $status

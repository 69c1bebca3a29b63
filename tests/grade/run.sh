#!/usr/bin/env bash
# Top-level bench of the 1.2 GHz grade with the grade checks bound into the design.
# usage: tests/grade/run.sh [--design FILE] [--work DIR] [--reuse] [test ...]
# GRADE_RTL lists files that stand in for the design's files of the same name, GRADE_PLUSARGS go to every run.
set -euo pipefail
cd "$(dirname "$0")/../.."

design=designs/ofec_top_1200.json
work=build/grade
reuse=0
while [[ "${1:-}" == --* ]]; do
  case $1 in
    --design) design=$2; shift ;;
    --work) work=$2; shift ;;
    --reuse) reuse=1 ;;
    *) echo "unknown option $1"; exit 1 ;;
  esac
  shift
done
[[ -f $design ]] || { echo "no design description $design"; exit 1; }

field() {
  python3 -c "import json, os, sys; d = json.load(open(sys.argv[1])); print('\n'.join($1))" "$design"
}
mapfile -t runs < <(field "d['bench']['plusargs']")
mapfile -t rtl < <(field "d['files']")
mapfile -t bench < <(field "d['bench']['files']")
mapfile -t include < <(field "dict.fromkeys([os.path.dirname(f) for f in d['files']] + d['inc'] + d['bench']['inc'])")
period=$(field "[str(d['clocks'][0]['period_ns'])]")

for file in ${GRADE_RTL:-}; do
  [[ -s $file ]] || { echo "missing stand-in $file"; exit 1; }
  found=0
  for i in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$i]}") == $(basename "$file") ]]; then
      rtl[$i]=$file
      found=1
    fi
  done
  [[ $found == 1 ]] || { echo "no design file for $file"; exit 1; }
done
for file in "${rtl[@]}" "${bench[@]}" tests/grade/grade_checks.sv; do
  [[ -s $file ]] || { echo "missing $file"; exit 1; }
done

# runs that reset in traffic, restart and saturate the set count, unless tests are named
[[ $# -gt 0 ]] || set -- workload reset_both mode_writes
selected=()
for name in "$@"; do
  chosen=""
  for run in "${runs[@]}"; do
    [[ ${run%% *} == "+test=$name" ]] && chosen=$run
  done
  [[ -n $chosen ]] || { echo "no run of $design named $name"; exit 1; }
  selected+=("$chosen")
done

# built without C++ optimisation, which the short runs do not miss
mkdir -p "$work"
if [[ ! ( $reuse == 1 && -x $work/obj/ofec_tb ) ]]; then
  verilator --binary -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 20000 \
    --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module ofec_tb "${include[@]/#/-I}" --Mdir "$work/obj" -o ofec_tb \
    tests/bench/icg_model.sv rtl/sim/fakeregfile_128x64.sv "${rtl[@]}" "${bench[@]}" tests/grade/grade_checks.sv \
    > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }
fi

# a run passes when the bench passes and every grade check ran and found nothing
grade_verdict() {
  local log=$1
  grep -q "^GRADE FAIL" "$log" && { echo FAIL; return; }
  grep -q "^GRADE failures 0$" "$log" || { echo FAIL; return; }
  local line
  for line in "link resets cycles" "link stations cycles" "select copies cycles"; do
    grep -Eq "^GRADE $line [1-9]" "$log" || { echo FAIL; return; }
  done
  [[ $(grep -Ec "^GRADE zeroing flags .* cycles [1-9]" "$log") == 4 ]] || { echo FAIL; return; }
  echo pass
}

passed=0
failed=0
for run in "${selected[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  log="$work/$name.log"
  start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/ofec_tb" $run ${GRADE_PLUSARGS:-} +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$EPOCHREALTIME - $start" | bc)
  last=$(grep -v "^- \|^GRADE " "$log" | tail -1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    bench_result=pass
  else
    bench_result=FAIL
  fi
  grade_result=$(grade_verdict "$log")
  if [[ $bench_result == pass && $grade_result == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-12s bench %-4s  grade %-4s  %7.2f s  %s\n' "$name" "$bench_result" "$grade_result" "$seconds" \
    "$(grep -m 1 "^BENCH FAIL\|^GRADE FAIL" "$log" || true)"
done
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]

#!/usr/bin/env bash
# Top-level bench at RTL, in Verilator or in the project's simulator. It runs release 2.0's design unless
# --design names another, such as release 1.3's with --sources naming its copy.
# usage: eco/revision/bench.sh [--design FILE] [--sources DIR] [--simulator verilator|project] [--work DIR]
#        [--reuse] [test ...]
set -euo pipefail
cd "$(dirname "$0")/../.."

design=designs/ofec_top_1200.json
sources=.
simulator=verilator
work=build/revision_bench
reuse=0
while [[ "${1:-}" == --* ]]; do
  case $1 in
    --design) design=$2; shift ;;
    --sources) sources=$2; shift ;;
    --simulator) simulator=$2; shift ;;
    --work) work=$2; shift ;;
    --reuse) reuse=1 ;;
    *) echo "unknown option $1"; exit 1 ;;
  esac
  shift
done
[[ $simulator == verilator || $simulator == project ]] || { echo "unknown simulator $simulator"; exit 1; }
[[ -f $design ]] || { echo "no design description $design"; exit 1; }
[[ -d $sources/rtl ]] || { echo "no source tree $sources"; exit 1; }
work=$work/$simulator

field() {
  python3 -c "import json, os, sys; d = json.load(open(sys.argv[1])); print('\n'.join($1))" "$design"
}
mapfile -t runs < <(field "d['bench']['plusargs']")
mapfile -t rtl < <(field "d['files']")
mapfile -t bench < <(field "d['bench']['files']")
mapfile -t include < <(field "dict.fromkeys([os.path.dirname(f) for f in d['files']] + d['inc'] + d['bench']['inc'])")
period=$(field "[str(d['clocks'][0]['period_ns'])]")

# BENCH_RTL lists files that stand in for the design's files of the same name
for file in ${BENCH_RTL:-}; do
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
for file in "${rtl[@]}" "${bench[@]}"; do
  [[ -s $file ]] || { echo "missing $file"; exit 1; }
done

# a name selects the run of that name, else the run whose tests include it, with the entry's plusargs
if [[ $# -gt 0 ]]; then
  selected=()
  for name in "$@"; do
    chosen=""
    for run in "${runs[@]}"; do
      tests=${run%% *}
      [[ $tests == "+test=$name" ]] && chosen=$run
      [[ -z $chosen && ,${tests#+test=}, == *,$name,* ]] && chosen=$run
    done
    [[ -n $chosen ]] || { echo "no run of $design holds test $name"; exit 1; }
    selected+=("$chosen")
  done
  runs=("${selected[@]}")
fi

files=("$sources/tests/bench/icg_model.sv" "$sources/rtl/sim/fakeregfile_128x64.sv" "${rtl[@]}" "${bench[@]}")
mkdir -p "$work"
# The C++ is built without optimisation. Optimised, the design's root file takes the compiler half an hour
# or more, and the runs are short either way. --reuse runs a build that is already there.
if [[ $simulator == verilator && ! ( $reuse == 1 && -x $work/obj/ofec_tb ) ]]; then
  verilator --binary -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-groups 4 \
    --output-split-cfuncs 1000 --x-initial unique --x-assign unique \
    --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module ofec_tb "${include[@]/#/-I}" --Mdir "$work/obj" -o ofec_tb "${files[@]}" \
    > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }
fi

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[^a-zA-Z0-9_=,.]/_}.log"
  start=$EPOCHREALTIME
  # BENCH_PLUSARGS go to every run
  # shellcheck disable=SC2086
  if [[ $simulator == verilator ]]; then
    "$work/obj/ofec_tb" $run ${BENCH_PLUSARGS:-} +period_ns=$period > "$log" 2>&1 || true
  else
    list="${log%.log}.f"
    {
      realpath "${files[@]}"
      for folder in "${include[@]}"; do echo "+incdir+$(realpath "$folder")"; done
      echo $run ${BENCH_PLUSARGS:-} +period_ns=$period | tr ' ' '\n'
    } > "$list"
    make -s --no-print-directory -f tools/simulate.mk simulation FILES="$list" TOP=ofec_tb LOG="$log" || true
  fi
  seconds=$(echo "$EPOCHREALTIME - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v "^- " "$log" | tail -1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-28s %-5s %7.2f s  %s\n' "$name" "$result" "$seconds" "$(grep -m 1 '^BENCH FAIL' "$log" || true)"
done
printf 'total %.2f s\n' "$total"
exit $status

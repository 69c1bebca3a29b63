#!/usr/bin/env bash
# Crossing checks of the register block: the sweeps of tests/crossing/crossing_tb.sv with the rules bound in.
# usage: tests/crossing/run.sh [group ...]
# CROSSING_RTL lists files that stand in for the design's files of the same name, CROSSING_WORK is the
# work folder (build/crossing/run).
set -uo pipefail
cd "$(dirname "$0")/../.."

design=designs/ofec_top_1200.json
work=${CROSSING_WORK:-build/crossing/run}
groups=("$@")
[[ ${#groups[@]} -gt 0 ]] || groups=(1 2 3)

fail() {
  echo "CROSSING FAIL: $*"
  exit 1
}

[[ -s $design ]] || fail "no design description $design"
field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join($1))" "$design"
}
mapfile -t rtl < <(field "d['files']")
clk_period=$(field "[str(c['period_ns']) for c in d['clocks'] if c['port'] == 'clk']")
hclk_period=$(field "[str(c['period_ns']) for c in d['clocks'] if c['port'] == 'hclk']")
[[ ${#rtl[@]} -gt 0 && -n $clk_period && -n $hclk_period ]] || fail "no files or clocks in $design"

for file in ${CROSSING_RTL:-}; do
  [[ -s $file ]] || fail "missing stand-in $file"
  found=0
  for i in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$i]}") == $(basename "$file") ]]; then
      rtl[$i]=$file
      found=1
    fi
  done
  [[ $found == 1 ]] || fail "no design file for $file"
done
bench=(tests/crossing/crossing_checks.sv tests/crossing/crossing_binds.sv tests/crossing/crossing_tb.sv)
for file in tests/bench/icg_model.sv rtl/sim/fakeregfile_128x64.sv "${rtl[@]}" "${bench[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done

# the released register block sends a single copy of the configuration
defines=()
for file in "${rtl[@]}"; do
  if [[ $(basename "$file") == ofec_regs_control.sv ]] && ! grep -q "send_select" "$file"; then
    defines=("+define+CROSSING_ONE_COPY")
    echo "one configuration copy in $file"
  fi
done

rm -rf "$work"
mkdir -p "$work"
failed=0
for group in "${groups[@]}"; do
  [[ $group == [123] ]] || fail "no group $group"
  list=$work/group$group.f
  log=$work/group$group.log
  {
    printf '%s\n' "${defines[@]}" "+clk_period_ns=$clk_period" "+hclk_period_ns=$hclk_period" "+group=$group"
    realpath tests/bench/icg_model.sv rtl/sim/fakeregfile_128x64.sv "${rtl[@]}" "${bench[@]}"
  } > "$list"

  start=$EPOCHREALTIME
  timeout 1800 make -s --no-print-directory -f tools/simulate.mk simulation FILES="$list" TOP=crossing_tb LOG="$log"
  status=$?
  seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")
  grep -E "^(group $group |CROSSING (rule|ports|cases))" "$log"
  verdict=$(grep -E "^CROSSING (PASS|FAIL) group $group " "$log" | tail -1)
  if [[ $status == 0 && $verdict == "CROSSING PASS group $group "* ]] && ! grep -q "^CROSSING FAIL" "$log"; then
    echo "group $group: pass ($seconds s)"
  else
    failed=1
    first=$(grep -m 1 "^CROSSING FAIL" "$log" || grep -m 1 -iE "error|fatal" "$log" || echo "no result, exit $status")
    echo "group $group: FAIL ($seconds s) $first"
  fi
done

[[ $failed == 0 ]] || fail "see $work"
echo "CROSSING PASS"

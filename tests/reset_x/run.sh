#!/usr/bin/env bash
# Four-state reset check of ofec_top in the simulator, on the RTL or on the netlists.
# usage: tests/reset_x/run.sh rtl|netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

view=${1:?usage: tests/reset_x/run.sh rtl|netlist}
work=${RESETX_WORK:-build/checks/reset_x}/$view
sources=${RESETX_SOURCES:-.}
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "RESETX FAIL $view: $*"
  exit 1
}

# sources: the kit's models serve the clock gate in the RTL too
tests/scan/cells.sh "$work/cells" || fail "no cell models"
case $view in
  rtl)
    description=${RESETX_DESIGN:-designs/ofec_top_1200.json}
    design=${RESETX_RTL:-$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$description")} || fail "no files in $description"
    ;;
  netlist)
    top=${RESETX_TOP_NETLIST:-build/top/14_final.v}
    partitions=${RESETX_PARTITIONS:-build/ofec_lane/ofec_lane.v build/ofec_gearbox/ofec_gearbox.v}
    design=$(printf '%s\n' $partitions "$top")
    ;;
  *)
    fail "unknown view"
    ;;
esac
[[ -n $design ]] || fail "no sources"
for file in $design; do
  [[ -s $file ]] || fail "missing $file"
  [[ $view == rtl ]] || echo "netlist $file ($(date -r "$file" '+%F %T'))"
done
{
  cat "$work/cells/cells.f"
  realpath "$sources/rtl/sim/fakeregfile_128x64.sv" $design "$sources/tests/reset_x/reset_x_tb.sv"
} > "$work/files.f"

# every cell of the netlists needs a model, fill, taps and hold buffers included
if [[ $view == netlist ]]; then
  xargs cat < "$work/files.f" | grep -oE '^\s*(module|primitive)\s+[A-Za-z_][A-Za-z0-9_$]*' | awk '{print $2}' |
    sort -u > "$work/modules.txt"
  grep -hoE '^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(' $design | awk '{print $1}' |
    grep -vxE 'module|input|output|inout|wire|reg|assign' | sort | uniq -c | awk '{print $2, $1}' > "$work/cells.txt"
  missing=$(awk '{print $1}' "$work/cells.txt" | comm -23 - "$work/modules.txt")
  [[ -z $missing ]] || fail "no model for $(echo $missing)"
  echo "cells: $(wc -l < "$work/cells.txt") kinds, $(awk '{n += $2} END {print n}' "$work/cells.txt") instances, all modelled"
fi

start=$EPOCHREALTIME
make -s --no-print-directory -f tools/simulate.mk simulation FILES="$work/files.f" TOP=reset_x_tb LOG="$work/run.log"
status=$?
grep -E "^(resets|MODE|SNAPSHOT|ACCEPTED|ENCODED|DROPPED|SLIPS|unknown|a transfer|RESETX)" "$work/run.log"
if [[ $status != 0 ]] || ! grep -q "^RESETX PASS" "$work/run.log"; then
  grep -iE "error|fatal" "$work/run.log" | head -5
  fail "see $work/run.log"
fi
echo "RESETX PASS $view: $(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }") s"

#!/usr/bin/env bash
# Four-state reset check of ofec_top in the simulator, on the RTL or on the netlists.
# usage: tests/reset_x/run.sh rtl|netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

view=${1:?usage: tests/reset_x/run.sh rtl|netlist}
work=build/checks/reset_x/$view
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "RESETX FAIL $view: $*"
  exit 1
}

# sources: the kit's models serve the clock gate in the RTL too
tests/scan/cells.sh "$work/cells"
case $view in
  rtl)
    design=${RESETX_RTL:-$(python3 -c 'import json; print("\n".join(json.load(open("designs/ofec_top.json"))["files"]))')}
    ;;
  netlist)
    top=${RESETX_TOP_NETLIST:-build/top/1_synth.v}
    design=$(printf '%s\n' build/ofec_lane/ofec_lane.v build/ofec_gearbox/ofec_gearbox.v "$top")
    ;;
  *)
    fail "unknown view"
    ;;
esac
for file in $design; do
  [[ -s $file ]] || fail "missing $file"
  [[ $view == rtl ]] || echo "netlist $file ($(date -r "$file" '+%F %T'))"
done
{
  cat "$work/cells/cells.f"
  realpath rtl/sim/fakeregfile_128x64.sv $design tests/reset_x/reset_x_tb.sv
} > "$work/files.f"

start=$EPOCHREALTIME
make -s --no-print-directory -f tools/simulate.mk simulation FILES="$work/files.f" TOP=reset_x_tb LOG="$work/run.log"
status=$?
grep -E "^(resets|MODE|unknown|the MODE|RESETX)" "$work/run.log"
if [[ $status != 0 ]] || ! grep -q "^RESETX PASS" "$work/run.log"; then
  grep -iE "error|fatal" "$work/run.log" | head -5
  fail "see $work/run.log"
fi
echo "RESETX PASS $view: $(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }") s"

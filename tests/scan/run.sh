#!/usr/bin/env bash
# Shifts a pseudo-random pattern through every scan chain of one level's netlist in the simulator.
# usage: tests/scan/run.sh ofec_lane|ofec_gearbox|ofec_top
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: tests/scan/run.sh LEVEL}
work=${SCAN_WORK:-build/checks/scan}/$level
sources=${SCAN_SOURCES:-.}
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "SCAN FAIL $level: $*"
  exit 1
}

# netlist
case $level in
  ofec_lane | ofec_gearbox)
    netlist=${SCAN_NETLIST:-build/$level/$level.v}
    ;;
  ofec_top)
    netlist=${SCAN_NETLIST:-}
    if [[ -z $netlist ]]; then
      # the newest stage after stitching, as a netlist or a layout database
      newest=$(ls -t build/top/[0-9]*_*.v build/top/[0-9]*_*.odb 2>/dev/null |
        grep -Ev '/([1-6]_[a-z]+|7_place_first)\.' | head -1)
      [[ -n $newest ]] || fail "no stitched stage in build/top"
      echo "stage $newest ($(date -r "$newest" '+%F %T'))"
      netlist=$newest
      if [[ $newest == *.odb ]]; then
        netlist=$work/$(basename "$newest" .odb).v
        make -s --no-print-directory -f tools/simulate.mk stage-netlist LAYOUT="$newest" NETLIST="$netlist" ||
          fail "no netlist written from $newest"
      fi
    fi
    ;;
  *)
    fail "unknown level"
    ;;
esac
[[ -s $netlist ]] || fail "missing netlist $netlist"
echo "netlist $netlist ($(date -r "$netlist" '+%F %T'))"

# chains and testbench
stubs=()
if [[ $level == ofec_top ]]; then
  read -ra stubs <<< "${SCAN_STUBS:-build/ofec_lane/ofec_lane.v build/ofec_gearbox/ofec_gearbox.v}"
  [[ ${#stubs[@]} != 0 ]] || fail "no partition netlists in SCAN_STUBS"
  for stub in "${stubs[@]}"; do
    [[ -s $stub ]] || fail "missing $stub for the partition's ports"
  done
fi
spares=()
if [[ -n ${SCAN_SPARES:-} ]]; then
  echo "spare list $SCAN_SPARES"
  spares=(--spares "$SCAN_SPARES")
fi
on_chain=()
for wanted in ${SCAN_ON_CHAIN:-}; do
  on_chain+=(--on-chain "$wanted")
done
python3 tests/scan/chains.py "$netlist" --top "$level" --bench "$work/scan_tb.sv" "${spares[@]}" "${on_chain[@]}" \
  ${stubs[@]:+--stubs "${stubs[@]}" --stub-file "$work/partitions.v"} | tee "$work/chains.txt"
[[ ${PIPESTATUS[0]} == 0 ]] || fail "chain trace"

# simulation
tests/scan/cells.sh "$work/cells"
{
  cat "$work/cells/cells.f"
  realpath "$sources/rtl/sim/fakeregfile_128x64.sv" "$netlist"
  [[ ${#stubs[@]} == 0 ]] || realpath "$work/partitions.v"
  realpath "$work/scan_tb.sv"
} > "$work/files.f"
start=$EPOCHREALTIME
make -s --no-print-directory -f tools/simulate.mk simulation FILES="$work/files.f" TOP=scan_tb LOG="$work/run.log"
status=$?
grep -E "^(chain|SHIFT)" "$work/run.log"
lengths=$(awk '/^chain/ {printf "%s ", $3}' "$work/chains.txt")
if [[ $status != 0 ]] || ! grep -q "^SHIFT PASS" "$work/run.log"; then
  grep -iE "error|fatal" "$work/run.log" | head -5
  fail "shift run, see $work/run.log"
fi
seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")
listed=""
if [[ ${#spares[@]} != 0 ]]; then
  listed=", $(awk '/as listed spares$/ {print $1}' "$work/chains.txt") listed spare flops off the chains"
fi
echo "SCAN PASS $level: $(grep -c '^chain' "$work/chains.txt") chains, lengths ${lengths% }$listed, $seconds s"

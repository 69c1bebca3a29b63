#!/usr/bin/env bash
# Unit bench of the counters at small widths, where saturation is reached.
# usage: tests/counters/run.sh [width ...]; COUNTERS_SOURCES names another source tree (a release's copy) for
# the RTL and the bench, COUNTERS_RTL another counter source
set -euo pipefail
cd "$(dirname "$0")/../.."

widths=("$@")
[[ ${#widths[@]} -gt 0 ]] || widths=(8 6 7)
work=build/checks/counters
mkdir -p "$work"

fail() {
  echo "COUNTERS FAIL $*"
  exit 1
}

sources=${COUNTERS_SOURCES:+$COUNTERS_SOURCES/}
package=${sources}rtl/ofec_pkg.sv
counters=${COUNTERS_RTL:-${sources}rtl/ofec_regs_counters.sv}
bench=${sources}tests/counters/counters_tb.sv
for file in "$package" "$counters" "$bench"; do
  [[ -s $file ]] || fail "missing $file"
done
echo "counters from $counters"

failed=""
for width in "${widths[@]}"; do
  folder=$work/w$width
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
      --top-module counters_tb -GWIDTH="$width" --Mdir "$folder/obj" -o counters_tb \
      "$package" "$counters" "$bench" > "$folder/build.log" 2>&1; then
    echo "width $width: build failed, see $folder/build.log"
    failed=${failed:-"width $width: build failed"}
    continue
  fi
  "$folder/obj/counters_tb" > "$folder/run.log" 2>&1 || true
  grep -v "^- " "$folder/run.log" | grep -v "^COUNTERS" || true
  last=$(grep -v "^- " "$folder/run.log" | tail -1)
  if [[ $last != "COUNTERS PASS width $width" ]]; then
    failed=${failed:-"${last#COUNTERS FAIL }"}
    [[ -n $failed ]] || failed="width $width: no result, see $folder/run.log"
  fi
done

[[ -z $failed ]] || fail "$failed"
echo "COUNTERS PASS"

#!/usr/bin/env bash
# Usage: scripts/compare_rtl_traces.sh [REFERENCE] [BUILD]  (REFERENCE may be "")
# Without REFERENCE, the reference is the first passing RTL
# (scripts/trace/reference) with the functional fixes since then applied
# (scripts/trace/reference_fixes.patch), so that only restructuring is
# judged. A REFERENCE given by hand is taken as it is.
set -euo pipefail
cd "$(dirname "$0")/.."

first_pass=$(cat scripts/trace/reference)
reference=${1:-$first_pass}
build=${2:-build/trace}
runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/llc_slice.json"))["bench"]["plusargs"]))')
[ -n "$runs" ] || { echo "FAIL no runs in designs/llc_slice.json"; exit 1; }

rm -rf "$build"
mkdir -p "$build/reference" "$build/current"
# Both sides run the current testbench, so that the comparison covers it all.
git archive "$reference" rtl | tar -x -C "$build/reference"
if [ -z "${1:-}" ]; then
  patch -s -p1 -d "$build/reference" < scripts/trace/reference_fixes.patch \
    || { echo "FAIL the functional fixes do not apply to $reference"; exit 1; }
  echo "reference: $reference with scripts/trace/reference_fixes.patch"
else
  echo "reference: $reference"
fi
cp -r rtl "$build/current/"
cp -r tb "$build/reference/"
cp -r tb "$build/current/"

# BUILD BOTH SIDES
for side in reference current; do
  root=$build/$side
  files="$root/rtl/common/llc_pkg.sv $(ls $root/rtl/common/llc_[!p]*.sv) $root/rtl/macros/*.sv $root/rtl/bank/*.sv $root/rtl/top/*.sv"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module llc_port_trace -I"$root/tb" --Mdir "$root/obj" -o trace \
    $files scripts/trace/kit_*.sv "$root/tb/llc_slice_tb.sv" scripts/trace/llc_port_trace.sv \
    > "$root/build.log" 2>&1 || { echo "FAIL $side build, see $root/build.log"; exit 1; }
done

# RUN AND COMPARE
status=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  for side in reference current; do
    # shellcheck disable=SC2086
    "$build/$side/obj/trace" $run +period_ns=1.176 +trace="$build/$side/$name.trace" \
      > "$build/$side/$name.log" 2>&1 || true
    if [ ! -s "$build/$side/$name.trace" ]; then
      echo "FAIL $run: no trace from the $side RTL"
      status=1
      continue 2
    fi
  done
  if cmp -s "$build/reference/$name.trace" "$build/current/$name.trace"; then
    echo "PASS $run: $(wc -l < "$build/current/$name.trace") cycles identical"
  else
    line=$(cmp "$build/reference/$name.trace" "$build/current/$name.trace" | sed -n 's/.* line \([0-9]*\).*/\1/p' || true)
    echo "FAIL $run: ports differ first in cycle ${line:-?}"
    status=1
  fi
done <<< "$runs"
exit $status

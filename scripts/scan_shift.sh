#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bank_netlist=${1:-$root/build/llc_bank/results/asap7/llc_bank/base/6_final.v}
slice_netlist=${2:-$root/build/llc_slice/results/asap7/llc_slice/base/6_final.v}
out=${SCAN_SHIFT_OUT:-$root/build/scan_shift}
levels=${SCAN_SHIFT_LEVELS:-llc_bank llc_slice}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
time_limit=${SCAN_SHIFT_TIME_LIMIT:-3600}

fail() {
  echo "scan_shift: FAIL $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# INPUTS
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
for level in $levels; do
  case $level in
    llc_bank) netlists=("$bank_netlist") ;;
    llc_slice) netlists=("$bank_netlist" "$slice_netlist") ;;
    *) fail "unknown level $level" ;;
  esac
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
  done
done
mapfile -t liberty < <(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_*.lib* 2> /dev/null | grep -v _FAKE)
mapfile -t lef < <(ls "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef 2> /dev/null)
[ "${#liberty[@]}" -gt 0 ] || fail "no liberty in $platform/lib/NLDM"
[ "${#lef[@]}" -gt 0 ] || fail "no cell LEF in $platform/lef"
mkdir -p "$out" || fail "cannot make $out"

# KIT CELL MODELS
# yosys skips the clock gates, which have no output function. The trace
# writes their wrappers around the project's own model.
started=$SECONDS
read_commands=""
for file in "${liberty[@]}"; do
  read_commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out/kit_cells.log" -p "$read_commands write_verilog -noattr $out/kit_cells.v" > /dev/null \
  || fail "yosys could not model the kit cells ($out/kit_cells.log)"
echo "scan_shift: kit cell models in $((SECONDS - started)) s"

status=0
for level in $levels; do
  level_out=$out/$level
  rm -rf "$level_out"
  mkdir -p "$level_out"
  defines=()
  netlists=("$bank_netlist")
  slice_arguments=()
  if [ "$level" = llc_slice ]; then
    defines=(-DSLICE)
    netlists+=("$slice_netlist")
    slice_arguments=(--slice "$slice_netlist")
  fi

  # TRACE
  started=$SECONDS
  python3 "$root/scripts/scan_chains.py" --level "$level" --bank "$bank_netlist" "${slice_arguments[@]}" \
    --liberty "${liberty[@]}" --lef "${lef[@]}" --kit-models "$out/kit_cells.v" \
    --macros "$root/rtl/macros" --out "$level_out" 2>&1 | tee "$level_out/trace.log"
  trace_status=${PIPESTATUS[0]}
  echo "scan_shift: $level trace in $((SECONDS - started)) s"
  if [ "$trace_status" -ne 0 ]; then
    echo "scan_shift: FAIL $level trace"
    status=1
  fi
  if [ ! -s "$level_out/chains.hex" ] || [ ! -f "$level_out/cells.v" ]; then
    echo "scan_shift: FAIL $level has no chain table, so it is not simulated"
    status=1
    continue
  fi

  # SIMULATION
  started=$SECONDS
  iverilog -g2012 "${defines[@]}" -s llc_scan_shift_tb -o "$level_out/shift.vvp" \
    "$root/tests/scan/llc_scan_shift_tb.sv" "$root/tests/scan/asap7_icg_model.v" \
    "$level_out/cells.v" "$out/kit_cells.v" "$root"/rtl/macros/*.sv "${netlists[@]}" \
    > "$level_out/compile.log" 2>&1
  compile_status=$?
  echo "scan_shift: $level compile in $((SECONDS - started)) s"
  if [ "$compile_status" -ne 0 ]; then
    tail -20 "$level_out/compile.log"
    echo "scan_shift: FAIL $level does not compile ($level_out/compile.log)"
    status=1
    continue
  fi

  started=$SECONDS
  timeout "$time_limit" vvp -n "$level_out/shift.vvp" "+chains=$level_out/chains.hex" > "$level_out/shift.log" 2>&1
  run_status=$?
  echo "scan_shift: $level shift in $((SECONDS - started)) s"
  grep -E "^llc_scan_shift:" "$level_out/shift.log"
  if [ "$run_status" -ne 0 ] || ! grep -qx "SCAN SHIFT PASS" "$level_out/shift.log"; then
    [ "$run_status" -eq 124 ] && echo "scan_shift: $level simulation passed its limit of $time_limit s"
    echo "scan_shift: FAIL $level simulation ($level_out/shift.log)"
    status=1
    continue
  fi
  echo "scan_shift: $level PASS"
done

# RESULT
if [ "$status" -ne 0 ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"

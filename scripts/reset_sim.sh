#!/usr/bin/env bash
# Usage: scripts/reset_sim.sh [OUT_DIR]   (LLC_RTL_DIR selects another RTL tree, LLC_RESET_PLUSARGS adds simulator plusargs such as +epoch_unknown)
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${1:-$project/build/reset_sim}" && cd "${1:-$project/build/reset_sim}" && pwd)
rtl=$(cd "${LLC_RTL_DIR:-$project/rtl}" && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell
liberty=$platform/lib/NLDM

fail() {
  echo "RESET SIM FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
            "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$rtl/common/llc_pkg.sv"; do
  [[ -f $file ]] || fail "missing $file"
done

# NETLIST
# The SRAMs stay instances of their models and the kit cells behind the
# clock wrappers stay kit cells. Every $pmux becomes a tree of ?: muxes,
# because write_verilog prints it as a casez that maps an unknown select
# to the default input. Private nets are named so that the VCD and the JSON
# netlist agree for the trace.
common=("$rtl/common/llc_pkg.sv")
for file in "$rtl"/common/llc_*.sv; do
  [[ $file == */llc_pkg.sv ]] || common+=("$file")
done

cat > "$out/convert.ys" << EOF
read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $liberty/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
read_liberty -lib $liberty/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog -sv -lib $rtl/macros/fakeram_256x128.sv $rtl/macros/fakeram_256x64.sv
read_verilog -sv -lib $rtl/macros/fakeram7_64x256.sv $rtl/macros/fakeregfile_64x64.sv
read_slang -j 1 --top llc_slice ${common[*]} $rtl/bank/*.sv $rtl/top/*.sv
hierarchy -check -top llc_slice
proc
pmuxtree
bmuxmap
demuxmap
rename -enumerate -pattern net_%
stat
write_verilog -noattr $out/llc_slice_reset.v
write_json $out/llc_slice_reset.json
EOF

start=$SECONDS
timeout 900 yosys -q -l "$out/convert.log" "$out/convert.ys" > /dev/null \
  || fail "Yosys conversion, see $out/convert.log"
echo "netlist written in $((SECONDS - start)) s"

# COMPILE
start=$SECONDS
timeout 1200 iverilog -g2012 -o "$out/reset.vvp" -s llc_slice_reset_tb \
  "$project/tests/reset/llc_slice_reset_tb.sv" "$out/llc_slice_reset.v" "$rtl"/macros/*.sv \
  -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/compile.log" 2>&1 \
  || fail "Icarus compile, see $out/compile.log"
echo "compiled in $((SECONDS - start)) s"

# SIMULATION
start=$SECONDS
timeout 600 vvp -n "$out/reset.vvp" ${LLC_RESET_PLUSARGS:-} > "$out/reset_sim.log" 2>&1 \
  || fail "simulation ended abnormally, see $out/reset_sim.log"
echo "simulated in $((SECONDS - start)) s"

grep -E '^(CONTROL|FIELD|requests|power-up|second|mid-traffic)' "$out/reset_sim.log"
controls=$(grep -c '^CONTROL ' "$out/reset_sim.log" || true)
fields=$(grep -c '^FIELD ' "$out/reset_sim.log" || true)
[[ $controls -eq 6 && $fields -eq 3 ]] || fail "summary incomplete ($controls controls, $fields fields)"
if grep -q '^RESET SIM PASS$' "$out/reset_sim.log"; then
  echo "RESET SIM PASS"
  exit 0
fi
grep -q '^RESET SIM FAIL' "$out/reset_sim.log" || fail "no result line in $out/reset_sim.log"

# TRACE
# A second run dumps every net up to the last first-unknown cycle, and each
# unknown output is traced back to the registers or SRAM reads behind it.
last=$(awk '/^UNKNOWN_AT/ { if ($3 > last) last = $3 } END { print last + 0 }' "$out/reset_sim.log")
timeout 600 vvp -n "$out/reset.vvp" ${LLC_RESET_PLUSARGS:-} +dump_until="$last" +dump_file="$out/reset_trace.vcd" \
  > "$out/reset_dump.log" 2>&1 || fail "dump run ended abnormally, see $out/reset_dump.log"

while read -r _ port edge bit; do
  timeout 600 python3 "$project/scripts/trace_unknown.py" --netlist "$out/llc_slice_reset.json" \
    --vcd "$out/reset_trace.vcd" --output "$port" --bit "$bit" --edge "$edge" \
    || echo "TRACE ERROR $port after edge $edge could not be traced"
done < <(grep '^UNKNOWN_AT' "$out/reset_sim.log") | tee "$out/reset_trace.log"

fail "$(grep -c '^UNKNOWN_AT' "$out/reset_sim.log") unknown outputs, sources in $out/reset_trace.log"

#!/bin/bash
# usage: scripts/scan_shift.sh TOP NETLIST [PARTITION PARTITION_NETLIST]

set -uo pipefail

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

[ $# -eq 2 ] || [ $# -eq 4 ] || fail "usage: scripts/scan_shift.sh TOP NETLIST [PARTITION PARTITION_NETLIST]"
top=$1
netlists=("$2")
partition=""
if [ $# -eq 4 ]; then
  partition=$3
  netlists+=("$4")
fi

root=$(cd "$(dirname "$0")/.." && pwd -P)
out=${OUT:-$root/build/ownchecks/scan_shift/$top}
jobs=${JOBS:-2}
limit=${TIMEOUT:-3600}
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in yosys verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "missing or empty netlist $netlist"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# cell libraries of the three flavours the flow uses, typical corner, and the macros' views
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in RVT LVT SLVT; do
  for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
               OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
               SIMPLE_${flavour}_TT_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
macro_libs=("$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeregfile_128x64.lib")
for lib in "${libs[@]}" "${macro_libs[@]}"; do
  [ -s "$lib" ] || fail "missing library $lib"
done

# filler, tap and decap cells have no Liberty view and no pins
grep -ohE "\b(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+" "${netlists[@]}" | sort -u \
  | sed 's/.*/module & ();\nendmodule/' > "$out/physical.v"

# netlist with the cells' pins, for tracing
{
  echo "read_verilog $out/physical.v"
  for lib in "${libs[@]}" "${macro_libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  for netlist in "${netlists[@]}"; do
    echo "read_verilog $netlist"
  done
  echo "hierarchy -check -top $top"
  echo "write_json $out/netlist.json"
} > "$out/trace.ys"
timeout "$limit" yosys -q -l "$out/trace.log" "$out/trace.ys" > /dev/null 2>&1 \
  || fail "yosys could not read the netlists, see $out/trace.log"

args=(--top "$top" --clocks "${CLOCKS:-clk ring_clk}" --testbench "$out/scan_shift_tb.sv")
[ -n "$partition" ] && args+=(--partition "$partition")
python3 "$root/scripts/scan_chains.py" "$out/netlist.json" "${args[@]}" | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains could not be traced"

# Cell models come from the Liberty functions. Yosys leaves out the clock gates, whose function is a
# statetable, so each ICG that the netlists use gets a latch model here.
{
  for lib in "${libs[@]}"; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
timeout "$limit" yosys -q -l "$out/cells.log" "$out/cells.ys" > /dev/null 2>&1 \
  || fail "yosys could not build cell models, see $out/cells.log"
grep -ohE "\bICGx\w+_ASAP7_75t_\w+" "${netlists[@]}" | sort -u | while read -r gate; do
  cat <<MODEL
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done > "$out/clock_gates.v"
sed -i '/^module ICGx/,/^endmodule/d' "$out/cells.v"

timeout "$limit" verilator --binary --timing -j "$jobs" -O1 --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH \
  --Mdir "$out/obj" -o scan_shift \
  "$out/scan_shift_tb.sv" "$out/cells.v" "$out/clock_gates.v" "$out/physical.v" "$root"/macros/*.sv "${netlists[@]}" \
  > "$out/verilator.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after $limit s"
[ $status -eq 0 ] || fail "verilator failed with $status, see $out/verilator.log"

# scan_en holds every clock gate open, which the macro models otherwise report
timeout "$limit" "$out/obj/scan_shift" +scan_shift > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $out/sim.log"
grep -E "^SCAN ERROR" "$out/sim.log" | head -20
grep -E "^FIGURE " "$out/sim.log"
[ "$(grep -c '^FIGURE ' "$out/sim.log")" -eq 2 ] || fail "simulation printed no complete figures, see $out/sim.log"
grep -qx "SCAN PASS" "$out/sim.log" || fail "scan chains did not shift the pattern, see $out/sim.log"
echo "scan_shift: PASS"

#!/bin/bash
# usage: scripts/reset_xsim.sh [OUTPUT_DIR [RTL_FILE...]]

set -uo pipefail

fail() {
  echo "reset_xsim: FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd -P)
out=${1:-$root/build/ownchecks/reset_xsim}
shift $(( $# > 0 ? 1 : 0 ))
mkdir -p "$out" || fail "cannot create $out"

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

if [ $# -gt 0 ]; then
  files=("$@")
else
  files=()
  for dir in rtl/common rtl/rlc_window rtl/lectoure_rlc macros; do
    found=$(ls "$root/$dir"/*.sv 2>/dev/null)
    [ -n "$found" ] || fail "no RTL in $dir"
    files+=($found)
  done
fi
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing or empty file $file"
done

# clock_gate names the ICG cell directly, so the simulation needs a model of it
cat > "$out/icg_model.v" <<'MODEL'
module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# an RTL construct that Icarus cannot read fails the check, with the compiler's own lines
iverilog -g2012 -o "$out/reset_xsim.vvp" -s reset_xsim_tb \
  "$root/scripts/reset_xsim_tb.sv" "$out/icg_model.v" "${files[@]}" > "$out/compile.log" 2>&1
status=$?
# a wider sensitivity list than the code needs does not change the result
benign="sorry: constant selects in always_\* processes are not fully supported"
grep -E "$benign" "$out/compile.log" | sort -u | sed 's/^/reset_xsim: note: /'
problems=$(grep -iE "sorry|error" "$out/compile.log" | grep -vE "$benign")
if [ $status -ne 0 ] || [ -n "$problems" ]; then
  echo "$problems" | head -40 >&2
  fail "iverilog could not compile the RTL (exit $status), see $out/compile.log"
fi

timeout 600 vvp -n "$out/reset_xsim.vvp" > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/sim.log"

grep -E "^XSIM ERROR" "$out/sim.log" | head -20
grep -E "^FIGURE " "$out/sim.log"
[ "$(grep -c '^FIGURE ' "$out/sim.log")" -eq 4 ] || fail "simulation printed no complete figures, see $out/sim.log"
grep -qx "XSIM PASS" "$out/sim.log" || fail "unknown control or data outputs after reset, see $out/sim.log"
echo "reset_xsim: PASS"

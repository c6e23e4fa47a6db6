#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
cases=$root/tests/cases/ownchecks
out=${OUT:-$root/build/ownchecks/selftest}
rm -rf "$out"
mkdir -p "$out" || exit 1
cd "$root" || exit 1
[ -n "${FLOW_HOME:-}" ] || { echo "selftest: FLOW_HOME is not set"; exit 1; }

passed=0
failed=0

# expect NAME REASON COMMAND...: the command must exit non-zero and print REASON
expect() {
  local name=$1 reason=$2
  shift 2
  timeout 1800 "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$reason" "$out/$name.log"; then
    echo "selftest: $name failed as expected ($reason)"
    passed=$((passed + 1))
  else
    echo "selftest: $name did not fail with '$reason' (exit $status), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# DEF cases become databases first
to_odb() {
  local def=$1 odb=$2
  shift 2
  {
    echo "read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
    for lef in "$@"; do
      echo "read_lef $lef"
    done
    echo "read_def $def"
    echo "write_db $odb"
  } > "$odb.tcl"
  openroad -no_init -no_splash -exit "$odb.tcl" > "$odb.log" 2>&1
}

expect slvt_share "above the limit" \
  env INPUT=$cases/slvt_share/slvt_heavy.v openroad -no_init -no_splash -exit scripts/slvt_share.tcl

to_odb $cases/utilization/unplaced_cell.def $out/unplaced_cell.odb \
  $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
expect utilization "is not placed" \
  env INPUT=$out/unplaced_cell.odb openroad -no_init -no_splash -exit scripts/utilization.tcl

to_odb $cases/hold_buffers/two_buffers.def $out/two_buffers.odb \
  $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
expect hold_buffers "2 hold buffers, over the goal of 1" \
  env INPUT=$out/two_buffers.odb LIMIT=1 openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

# the placed partition on a 104 um outline instead of 122 um
partition_db=${PARTITION_DB:-$root/build/rlc_window/results/asap7/rlc_window/base/3_place.odb}
env INPUT=$partition_db OUTPUT=$out/shrunk_partition.odb WIDTH=104 HEIGHT=104 \
  openroad -no_init -no_splash -exit $cases/utilization/shrink_outline.tcl > $out/shrunk_partition.log 2>&1
expect utilization_window "outside the 50% to 58% window" \
  env INPUT=$out/shrunk_partition.odb MACRO_PLACE_HALO="2 2" openroad -no_init -no_splash -exit scripts/utilization.tcl

to_odb $cases/channel_widths/wide_channel.def $out/wide_channel.odb $cases/channel_widths/rlc_window.lef
expect channel_widths "wider than" \
  env INPUT=$out/wide_channel.odb openroad -no_init -no_splash -exit scripts/channel_widths.tcl

flat=(TOP_NETLIST=$cases/flat/lectoure_rlc.v PARTITION_NETLIST=$cases/flat/rlc_window.v
      TOP_SPEF=$cases/flat/lectoure_rlc.spef PARTITION_SPEF=$cases/flat/rlc_window.spef)
expect clock_insertion "skew is over the limit" \
  env "${flat[@]}" sta -no_init -no_splash -exit scripts/clock_insertion.tcl

expect flat_timing "negative slack in lectoure_rlc/func/slow" \
  env "${flat[@]}" MODES=func SDC_PATTERN=$cases/flat/tight.sdc OUT=$out/flat_timing scripts/flat_timing.sh

# a scan input that reaches a plain flop breaks the reason for the func multicycle path
scan=(TOP_NETLIST=$cases/flat_scan/lectoure_rlc.v PARTITION_NETLIST=$cases/flat_scan/rlc_window.v
      TOP_SPEF=$cases/flat_scan/lectoure_rlc.spef PARTITION_SPEF=$cases/flat_scan/rlc_window.spef)
expect flat_timing_scan "which is not the SI pin of a scan flop" \
  env "${scan[@]}" MODES=func SDC_PATTERN=$cases/flat_scan/func.sdc OUT=$out/flat_timing_scan scripts/flat_timing.sh

expect reset_xsim "control output retx_valid is" \
  scripts/reset_xsim.sh $out/reset_xsim $cases/reset_xsim/lectoure_rlc.sv

expect scan_shift "did not shift the pattern" \
  env OUT=$out/scan_shift scripts/scan_shift.sh rlc_window $cases/scan_shift/enable_tied_low.v

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

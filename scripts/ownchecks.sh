#!/bin/bash
# usage: scripts/ownchecks.sh, after a whole signoff run of both levels
# Runs the project's own checks on the routed hierarchy. Netlists and parasitics are the ones that
# signoff extracted into build/signoff/LEVEL/. Every check runs, and the script fails if any failed.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
variant=${VARIANT:-base}
suffix=""
sources=$root
out=${OUT:-$root/build/ownchecks/$variant}
signoff_dir=${SIGNOFF_DIR:-$root/build/signoff}
partition_db=${PARTITION_DB:-$root/build/rlc_window/results/asap7/rlc_window/$variant/6_final.odb}
top_db=${TOP_DB:-$root/build/lectoure_rlc/results/asap7/lectoure_rlc/$variant/6_final.odb}
partition_run=$signoff_dir/rlc_window$suffix
top_run=$signoff_dir/lectoure_rlc$suffix
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out" || exit 1
summary=$out/summary.txt
: > "$summary"
failed=0

# run NAME COMMAND...: keeps the log, copies its FIGURE lines and its verdict into the summary
run() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep -hE "^FIGURE |FAIL" "$out/$name.log" | sed "s/^/$name: /" >> "$summary"
  if [ $status -eq 0 ]; then
    echo "$name: PASS" >> "$summary"
  else
    echo "$name: FAIL (exit $status), see $out/$name.log" >> "$summary"
    failed=1
  fi
}

rtl=()
for dir in rtl/common rtl/rlc_window rtl/lectoure_rlc; do
  rtl+=($(ls "$sources/$dir"/*.sv 2>/dev/null))
done
rtl+=($(ls "$root"/macros/*.sv))

for file in "$partition_db" "$top_db" \
            "$partition_run/layout/final.v" "$top_run/layout/final.v" \
            "$partition_run/parasitics/SS.spef" "$top_run/parasitics/SS.spef" \
            "$partition_run/parasitics/FF.spef" "$top_run/parasitics/FF.spef" "${rtl[@]}"; do
  if [ ! -r "$file" ]; then
    echo "ownchecks: FAIL: $file is missing" | tee -a "$summary"
    exit 1
  fi
done

# the flat timing script names its corners slow and fast, signoff names them SS and FF
mkdir -p "$out/spef"
for level in rlc_window lectoure_rlc; do
  ln -sfn "$signoff_dir/$level$suffix/parasitics/SS.spef" "$out/spef/$level.slow.spef"
  ln -sfn "$signoff_dir/$level$suffix/parasitics/FF.spef" "$out/spef/$level.fast.spef"
done

flat=(TOP_NETLIST=$top_run/layout/final.v
      PARTITION_NETLIST=$partition_run/layout/final.v)

run flat_timing env "${flat[@]}" \
  TOP_SPEF="$out/spef/lectoure_rlc.{corner}.spef" PARTITION_SPEF="$out/spef/rlc_window.{corner}.spef" \
  OUT=$out/flat_timing "$root/scripts/flat_timing.sh"
run clock_insertion_flat env "${flat[@]}" \
  TOP_SPEF=$top_run/parasitics/SS.spef PARTITION_SPEF=$partition_run/parasitics/SS.spef \
  SKEW_LIMIT_PS=75 PARTITION_SKEW_LIMIT_PS=40 \
  SDC=$root/constraints/lectoure_rlc.func.sdc \
  sta -no_init -no_splash -exit "$root/scripts/clock_insertion.tcl"
run clock_insertion_partition env ODB="$partition_db" \
  SPEF=$partition_run/parasitics/SS.spef SDC=$root/constraints/rlc_window.func.sdc SKEW_LIMIT_PS=40 \
  openroad -no_init -no_splash -exit "$root/scripts/clock_insertion.tcl"
run hold_buffers env INPUT="$partition_db" LIMIT=4177 \
  openroad -no_init -no_splash -exit "$root/scripts/hold_buffers.tcl"
run utilization env INPUT="$partition_db" MACRO_PLACE_HALO="2 2" \
  openroad -no_init -no_splash -exit "$root/scripts/utilization.tcl"
run channel_widths env INPUT="$top_db" openroad -no_init -no_splash -exit "$root/scripts/channel_widths.tcl"
run slvt_share_partition env INPUT="$partition_db" LEVEL=rlc_window \
  openroad -no_init -no_splash -exit "$root/scripts/slvt_share.tcl"
run slvt_share_top env INPUT="$top_db" LEVEL=lectoure_rlc \
  openroad -no_init -no_splash -exit "$root/scripts/slvt_share.tcl"
run reset_xsim "$root/scripts/reset_xsim.sh" "$out/reset_xsim" "${rtl[@]}"
run scan_shift env OUT=$out/scan_shift "$root/scripts/scan_shift.sh" \
  lectoure_rlc "$top_run/layout/final.v" rlc_window "$partition_run/layout/final.v"

cat "$summary"
[ $failed -eq 0 ] || { echo "ownchecks: FAIL"; exit 1; }
echo "ownchecks: PASS"

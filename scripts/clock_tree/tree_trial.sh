#!/bin/bash
# usage: scripts/clock_tree/tree_trial.sh VARIANT THREADS [MAKE_VARIABLE=VALUE ...]
# The partition's clock tree stage again on the placement of build/rlc_window (variant base), in a
# flow variant of its own, with the flow settings given.

set -uo pipefail

fail() {
  echo "tree_trial: FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/clock_tree/tree_trial.sh VARIANT THREADS [MAKE_VARIABLE=VALUE ...]"
variant=$1
threads=$2
shift 2
[ "$variant" != base ] || fail "the base variant is the flow's own"

root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root" || fail "cannot enter $root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$root/build/rlc_window
results=$work/results/asap7/rlc_window
for file in base/3_place.odb base/3_place.sdc base/scan_chains.txt base/mem.json base/clock_period.txt \
            base/1_2_yosys.v base/1_2_yosys.sdc; do
  [ -s "$results/$file" ] || fail "$results/$file is missing; place the partition first"
done
[ -s build/kit/macros.mk ] || fail "build/kit/macros.mk is missing"

rm -rf "$results/$variant" "$work/logs/asap7/rlc_window/$variant" "$work/reports/asap7/rlc_window/$variant"
mkdir -p "$results/$variant" "$work/logs/asap7/rlc_window/$variant" "$work/objects/asap7/rlc_window/$variant"
cp -a "$results"/base/{3_place.odb,3_place.sdc,scan_chains.txt,mem.json,clock_period.txt,1_2_yosys.v,1_2_yosys.sdc} \
  "$results/$variant/" || fail "cannot copy the placement"
cp -a "$work/objects/asap7/rlc_window/base/." "$work/objects/asap7/rlc_window/$variant/" || fail "cannot copy the objects"

# the same cell restrictions as the Makefile's flow
start=$(date +%s)
make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/rlc_window/config.mk" WORK_HOME="$work" \
  KIT_MACROS="$root/build/kit/macros.mk" NUM_CORES="$threads" FLOW_VARIANT="$variant" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" "$@" do-cts \
  > "$work/logs/asap7/rlc_window/$variant/tree_trial.log" 2>&1
status=$?
echo "tree_trial: $variant exit $status after $(( $(date +%s) - start )) s"
grep -h "RSZ-0032\|RSZ-0046" "$work/logs/asap7/rlc_window/$variant/4_1_cts.log" 2>/dev/null
exit $status

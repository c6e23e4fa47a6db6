#!/bin/bash
# usage: TOP_NETLIST=FILE PARTITION_NETLIST=FILE TOP_SPEF=FILE PARTITION_SPEF=FILE scripts/flat_timing.sh
# a SPEF path may contain {corner} (slow or fast), and SDC_PATTERN {mode}

set -uo pipefail

fail() {
  echo "flat_timing: FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd -P)
out=${OUT:-$root/build/ownchecks/flat_timing}
limit=${TIMEOUT:-3600}
command -v sta >/dev/null || fail "sta not found"
for name in TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
mkdir -p "$out" || fail "cannot create $out"

pattern=$root/constraints/lectoure_rlc.{mode}.sdc
[ -n "${SDC_PATTERN:-}" ] && pattern=$SDC_PATTERN

failed=0
for mode in ${MODES:-func shift}; do
  sdc=$pattern
  sdc=${sdc//\{mode\}/$mode}
  for corner in slow fast; do
    log=$out/$mode.$corner.log
    SDC=$sdc MODE=$mode CORNER=$corner \
      TOP_SPEF=${TOP_SPEF//\{corner\}/$corner} PARTITION_SPEF=${PARTITION_SPEF//\{corner\}/$corner} \
      timeout "$limit" sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    grep -E "^FIGURE |^flat_timing: FAIL" "$log"
    if [ $status -eq 124 ]; then
      echo "flat_timing: FAIL: $mode/$corner timed out after $limit s" >&2
      failed=1
    elif [ $status -ne 0 ] || ! grep -q "^flat_timing: PASS" "$log"; then
      echo "flat_timing: FAIL: $mode/$corner, see $log" >&2
      failed=1
    elif [ "$(grep -c '^FIGURE ' "$log")" -ne 5 ]; then
      echo "flat_timing: FAIL: $mode/$corner printed an incomplete set of figures, see $log" >&2
      failed=1
    fi
  done
done
[ $failed -eq 0 ] || fail "negative slack or a session that did not finish"
echo "flat_timing: PASS"

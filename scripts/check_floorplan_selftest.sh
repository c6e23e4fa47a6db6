#!/bin/bash
# Runs check_floorplan.sh on the placed database and on broken copies of it, each of which must fail
# on its own check.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 PLACED_DATABASE FLOW_CONFIG SCRATCH_DIR" >&2
  exit 2
fi
database=$1
config=$2
scratch=$3
here=$(dirname "$0")
cases=$here/../tests/cases/floorplan
openroad=${OPENROAD:-openroad}
passed=0
failed=0
mkdir -p "$scratch"

expect() {
  local name=$1 expected=$2 log=$scratch/$1.log
  shift 2
  "$here/check_floorplan.sh" "$@" >"$log" 2>&1
  local status=$?
  if [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$log"; then
    echo "PASS $name: the check passes"
    passed=$((passed + 1))
  elif [ "$expected" != pass ] && [ $status -ne 0 ] && grep -q "^FAIL $expected:" "$log"; then
    echo "PASS $name: the check fails on $expected"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $expected, exit status $status, see $log"
    failed=$((failed + 1))
  fi
}

expect placed pass "$database" "$config"
expect missing_database inputs "$scratch/missing.odb" "$config"
expect routing_above_m6 routing_layers "$database" "$cases/routing_above_m6.mk"

for mutation in pin_off_edge bank_turned cell_in_halo chain_broken enable_cut cells_removed; do
  if FLOORPLAN_DB=$database MUTATION=$mutation MUTATED_DB=$scratch/$mutation.odb \
      "$openroad" -no_init -no_splash -exit "$here/check_floorplan_selftest.tcl" >"$scratch/$mutation.make.log" 2>&1; then
    case $mutation in
      pin_off_edge) check=pins ;;
      bank_turned) check=macros ;;
      cell_in_halo) check=halos ;;
      chain_broken) check=scan_chains ;;
      enable_cut) check=scan_enable ;;
      cells_removed) check=utilization ;;
    esac
    expect "$mutation" "$check" "$scratch/$mutation.odb" "$config"
  else
    echo "FAIL $mutation: the broken database could not be written, see $scratch/$mutation.make.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

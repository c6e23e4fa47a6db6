#!/bin/bash
# usage: scripts/lockstep/run.sh [--selftest] BASE [OUT_DIR]

set -uo pipefail

fail() {
  echo "lockstep: FAIL: $*"
  exit 1
}

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/lockstep/run.sh [--selftest] BASE [OUT_DIR]"
base=$1

here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
if [ $selftest = 1 ]; then
  out=${2:-$root/build/lockstep-selftest}
else
  out=${2:-$root/build/lockstep}
fi
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
jobs=3
started=$(date +%s)

# tools
tools="git tar diff timeout verilator"
[ $selftest = 1 ] || tools="$tools iverilog vvp"
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# old and new sources
rm -rf "$out/base" "$out/new" "$out/old" "$out/obj" "$out/obj_icarus" "$out/logs"
mkdir -p "$out/base" "$out/new" "$out/old/rlc_window" "$out/old/common" "$out/logs"

commit=$(git -C "$root" rev-parse --verify --quiet "$base^{commit}") || fail "$base is not a commit"
git -C "$root" archive "$commit" rtl/rlc_window rtl/common | tar -x -C "$out/base" \
  || fail "cannot take rtl/rlc_window and rtl/common from $base"
git -C "$root" diff "$commit" -- rtl/rlc_window rtl/common > "$out/rtl_change.diff" \
  || fail "git diff against $base failed"
cp -a "$root/rtl/rlc_window" "$root/rtl/common" "$out/new/" || fail "cannot copy the working tree's RTL"

changed=$(diff -rq "$out/base/rtl" "$out/new" | wc -l)
echo "lockstep: rtl/rlc_window and rtl/common of commit ${commit:0:7} against the working tree"
echo "lockstep: $changed files differ, git diff sha256 $(sha256sum < "$out/rtl_change.diff" | cut -c1-16)"

# The old copy gets the prefix old_ on every module of rtl/rlc_window and rtl/common, so that both
# versions can sit in one testbench. The macro and ICG models are shared.
modules=$(sed -nE 's/^[[:space:]]*module[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' \
  "$out"/base/rtl/rlc_window/*.sv "$out"/base/rtl/common/*.sv | paste -sd'|')
[ -n "$modules" ] || fail "no modules found in the RTL of $base"
for dir in rlc_window common; do
  for file in "$out/base/rtl/$dir"/*.sv; do
    sed -E "s/\b($modules)\b/old_\1/g" "$file" > "$out/old/$dir/$(basename "$file")" \
      || fail "cannot rename the modules of $file"
  done
done
grep -q "^module old_rlc_window\b" "$out/old/rlc_window/rlc_window.sv" || fail "old_rlc_window not found after renaming"

# selftest fault
if [ $selftest = 1 ]; then
  skid=$out/new/rlc_window/window_skid.sv
  sed -i 's/out_data <= spare_valid ? spare_data : in_data;/out_data <= !spare_valid ? spare_data : in_data;/' "$skid"
  if cmp -s "$skid" "$root/rtl/rlc_window/window_skid.sv" || ! grep -q 'out_data <= !spare_valid' "$skid"; then
    fail "the skid output select (out_data <= spare_valid ? ...) was not found in window_skid.sv"
  fi
  echo "lockstep: selftest, the skid output select in the new copy of window_skid.sv is inverted"
fi

sources=("$here/lockstep_tb.sv" "$here/icg_model.v" "$root"/macros/*.sv
         "$out"/old/common/*.sv "$out"/old/rlc_window/*.sv "$out"/new/common/*.sv "$out"/new/rlc_window/*.sv)

# verilator build
# --x-initial unique leaves the start values to +verilator+rand+reset at run time.
timeout 1200 verilator --binary --timing -j $jobs --top-module lockstep_tb \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH \
  --Mdir "$out/obj" -o lockstep "${sources[@]}" > "$out/logs/build_verilator.log" 2>&1 \
  || fail "verilator build failed, see $out/logs/build_verilator.log"
[ -x "$out/obj/lockstep" ] || fail "verilator build left no binary, see $out/logs/build_verilator.log"

# icarus build
# Icarus makes an always_* block sensitive to a whole vector where the code selects a constant
# part of it. That only adds evaluations, so this one message is accepted.
if [ $selftest = 0 ]; then
  mkdir -p "$out/obj_icarus"
  timeout 1200 iverilog -g2012 -s lockstep_tb -o "$out/obj_icarus/lockstep.vvp" "${sources[@]}" \
    > "$out/logs/build_icarus.log" 2>&1
  status=$?
  problems=$(grep -E "sorry:|error:" "$out/logs/build_icarus.log" \
    | grep -vE "constant selects in always_\* processes are not (fully|currently) supported")
  [ $status -eq 0 ] && [ -z "$problems" ] || fail "iverilog build failed (exit $status), see $out/logs/build_icarus.log"
fi
built=$(date +%s)

# run list
# simulator mode seed start cycles
runs=()
if [ $selftest = 1 ]; then
  runs+=("verilator traffic 1 zeros 20000")
else
  runs+=("icarus traffic 1 x 90000" "icarus uniform 11 x 60000" "icarus steered 21 x 60000")
  for start in zeros ones random; do
    for seed in 1 2 3 4; do runs+=("verilator traffic $seed $start 1500000"); done
    for seed in 11 12 13; do runs+=("verilator uniform $seed $start 600000"); done
    for seed in 21 22 23; do runs+=("verilator steered $seed $start 900000"); done
  done
fi

total=0
for run in "${runs[@]}"; do
  set -- $run
  total=$((total + $5))
done
echo "lockstep: ${#runs[@]} run(s) of $total cycles in total, $jobs at a time"
if [ $selftest = 0 ]; then
  echo "lockstep: random starts compare retx_data, rel_data and cfg_rdata only while their valid is asserted"
fi

# simulations
mode_number() {
  case $1 in
    traffic) echo 0 ;;
    uniform) echo 1 ;;
    steered) echo 2 ;;
  esac
}

simulate() {
  local simulator=$1 mode=$2 seed=$3 start=$4 cycles=$5
  local name=${simulator}_${mode}_seed${seed}_${start}
  local options=(+mode=$(mode_number "$mode") +seed=$seed +cycles=$cycles)
  local command
  case $start in
    zeros)  command=("$out/obj/lockstep" +verilator+rand+reset+0 +verilator+seed+$seed "${options[@]}") ;;
    ones)   command=("$out/obj/lockstep" +verilator+rand+reset+1 +verilator+seed+$seed "${options[@]}") ;;
    random) command=("$out/obj/lockstep" +verilator+rand+reset+2 +verilator+seed+$seed "${options[@]}" +qualify) ;;
    x)      command=(vvp -n "$out/obj_icarus/lockstep.vvp" "${options[@]}") ;;
  esac
  timeout 900 "${command[@]}" > "$out/logs/$name.log" 2>&1
  echo $? > "$out/logs/$name.status"
}

for run in "${runs[@]}"; do
  simulate $run &
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
done
wait

# verdicts
# judge prints one line per run and returns 0 for a pass, 1 for a mismatch and 2 for a broken run.
judge() {
  local simulator=$1 mode=$2 seed=$3 start=$4 cycles=$5
  local name=${simulator}_${mode}_seed${seed}_${start}
  local log=$out/logs/$name.log
  local label
  label=$(printf "%-9s %-7s seed %-2s start %-6s cycles %7s" "$simulator" "$mode" "$seed" "$start" "$cycles")
  local status
  status=$(cat "$out/logs/$name.status" 2>/dev/null || echo none)
  local errors mismatch pass
  errors=$(grep -cE "%Error|%Fatal|^ERROR|^FATAL" "$log" 2>/dev/null)
  mismatch=$(grep -m1 "^LOCKSTEP MISMATCH " "$log" 2>/dev/null)
  pass=$(grep -m1 "^LOCKSTEP PASS " "$log" 2>/dev/null)

  if [ "${errors:-0}" -gt 0 ]; then
    echo "$label  FAIL: error messages in the log (exit $status), see $log"
    return 2
  fi
  if [ -n "$mismatch" ]; then
    echo "$label  MISMATCH $(echo "$mismatch" | sed -E 's/^LOCKSTEP MISMATCH //; s/ \(seed .*//')"
    return 1
  fi
  local expected="LOCKSTEP PASS seed $seed mode $(mode_number "$mode") cycles $cycles compared $cycles"
  if [ "$status" = 0 ] && [ "$pass" = "$expected" ]; then
    echo "$label  PASS"
    compared_total=$((compared_total + cycles))
    return 0
  fi
  if [ -n "$pass" ]; then
    echo "$label  FAIL: unexpected result line ($pass, exit $status), see $log"
  else
    echo "$label  FAIL: ended without a result (exit $status), see $log"
  fi
  return 2
}

compared_total=0
passed=0
mismatched=0
broken=0
for run in "${runs[@]}"; do
  judge $run
  case $? in
    0) passed=$((passed + 1)) ;;
    1) mismatched=$((mismatched + 1)) ;;
    *) broken=$((broken + 1)) ;;
  esac
done
finished=$(date +%s)
echo "lockstep: builds $((built - started)) s, simulations $((finished - built)) s"

if [ $selftest = 1 ]; then
  [ $broken -eq 0 ] || fail "the selftest run did not finish, see $out/logs"
  [ $mismatched -eq 1 ] || fail "the inverted select was not reported"
  echo "lockstep: the inverted select was reported"
  echo "lockstep: PASS"
  exit 0
fi

echo "lockstep: $passed of ${#runs[@]} runs passed, $compared_total cycles compared"
[ $broken -eq 0 ] || fail "$broken runs ended without a valid result, see $out/logs"
[ $mismatched -eq 0 ] || fail "$mismatched runs found a mismatch"
echo "lockstep: PASS"

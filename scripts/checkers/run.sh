#!/bin/bash
# usage: scripts/checkers/run.sh [--selftest] [OUT_DIR]

set -uo pipefail

fail() {
  echo "checkers: FAIL: $*"
  exit 1
}

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
[ $# -le 1 ] || fail "usage: scripts/checkers/run.sh [--selftest] [OUT_DIR]"

here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
if [ $selftest = 1 ]; then
  out=${1:-$root/build/checkers-selftest}
else
  out=${1:-$root/build/checkers}
fi
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
jobs=3
started=$(date +%s)

# tools and files
for tool in verilator python3 timeout sed diff awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
checkers=("$here/store_writer_check.sv" "$here/store_credit_check.sv" "$here/store_read_check.sv"
          "$here/store_bind.sv")
icg_model=$root/scripts/lockstep/icg_model.v
for file in "${checkers[@]}" "$icg_model" "$here/faults.sh" "$root/designs/rlc_window.json" \
            "$root/designs/lectoure_rlc.json"; do
  [ -f "$file" ] || fail "$file not found"
done
source "$here/faults.sh"

rm -rf "$out/fault" "$out/obj" "$out/logs" "$out/rtl"
mkdir -p "$out/logs"

# design file lists
# design_field DESIGN FIELD prints one item a line: sources (RTL, then bench), incdirs, top, period
# or plusargs. RTL paths under rtl/ are taken from the copy in RTL_DIR.
design_field() {
  python3 - "$root" "$1" "$2" "$3" <<'EOF'
import glob, json, os, sys
root, design, field, rtl_dir = sys.argv[1:]
with open(os.path.join(root, "designs", design + ".json")) as handle:
    config = json.load(handle)
bench = config["bench"]
def expand(pattern, base):
    found = sorted(glob.glob(os.path.join(base, pattern)))
    if not found:
        sys.exit("no file matches " + pattern)
    return found
if field == "sources":
    for pattern in config["files"]:
        if pattern.startswith("rtl/"):
            items = expand(pattern[len("rtl/"):], rtl_dir)
        else:
            items = expand(pattern, root)
        print("\n".join(items))
    for pattern in bench["files"]:
        print("\n".join(expand(pattern, root)))
elif field == "incdirs":
    for folder in bench["inc"]:
        print(os.path.join(root, folder))
elif field == "top":
    print(bench["top"])
elif field == "period":
    print(config["clocks"][0]["period_ns"])
elif field == "plusargs":
    print("\n".join(bench["plusargs"]))
else:
    sys.exit("unknown field " + field)
EOF
}

# build DESIGN RTL_DIR OBJ_DIR LOG THREADS
# The bench's main routine is one very large function, which the C++ compiler takes minutes to
# optimize, so the model is compiled without optimization. The runs are short either way.
build() {
  local design=$1 rtl_dir=$2 obj=$3 log=$4 threads=$5
  local sources incdirs top
  sources=$(design_field "$design" sources "$rtl_dir" 2>&1) || { echo "$sources" > "$log"; return 1; }
  incdirs=$(design_field "$design" incdirs "$rtl_dir" | sed 's/^/-I/') || return 1
  top=$(design_field "$design" top "$rtl_dir") || return 1
  mkdir -p "$obj" || return 1
  timeout 1800 verilator --binary --timing -j "$threads" --timescale 1ns/1ps --top-module "$top" \
    -Wno-fatal -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$obj" -o bench $incdirs "$icg_model" $sources "${checkers[@]}" > "$log" 2>&1 || return 1
  [ -x "$obj/bench" ]
}

# run one bench run from the project's root, as the sign-off does
simulate() {
  local binary=$1 log=$2
  shift 2
  (cd "$root" && timeout 900 "$binary" "$@" > "$log" 2>&1)
  echo $? > "$log.status"
}

# sum_field SED_EXPRESSION LOG adds up one figure of the checkers' reports
sum_field() {
  sed -nE "$1" "$2" | awk '{ total += $1 } END { print total + 0 }'
}

# judge LABEL LOG INSTANCES QUIET prints one line and returns 0 for a pass, 1 for a checker error
# and 2 for a run that failed or checked nothing
judge() {
  local label=$1 log=$2 instances=$3 quiet=$4
  local status
  status=$(cat "$log.status" 2>/dev/null || echo none)
  local tool_errors checker_errors pass bench_fail
  tool_errors=$(grep -cE "^%Error|^%Fatal|^\[[0-9]+\] %Error" "$log" 2>/dev/null)
  checker_errors=$(grep -c "^CHECK ERROR " "$log" 2>/dev/null)
  pass=$(grep -c "^BENCH PASS$" "$log" 2>/dev/null)
  bench_fail=$(grep -c "^BENCH FAIL" "$log" 2>/dev/null)

  local writers credits reads
  writers=$(grep "^CHECK writers " "$log" | wc -l)
  credits=$(grep "^CHECK credits " "$log" | wc -l)
  reads=$(grep "^CHECK reads " "$log" | wc -l)
  local writes_total cycles_total reads_total checker_reported
  writes_total=$(sum_field 's/^CHECK writers .*: [0-9]+ cycles, ([0-9]+) writes, .*/\1/p' "$log")
  cycles_total=$(sum_field 's/^CHECK credits .*: ([0-9]+) cycles, .*/\1/p' "$log")
  reads_total=$(sum_field 's/^CHECK reads .*: ([0-9]+) reads checked .*/\1/p' "$log")
  checker_reported=$(sum_field 's/^CHECK (writers|credits|reads) .*, ([0-9]+) errors$/\2/p' "$log")
  local figures
  figures=$(printf "writes %7s  cycles %7s  reads %7s" "$writes_total" "$cycles_total" "$reads_total")

  if [ "${checker_errors:-0}" -gt 0 ] || [ "${checker_reported:-0}" -gt 0 ]; then
    echo "$label  $figures  CHECKER ERROR: $(grep -m1 "^CHECK ERROR " "$log" | sed -E 's/^CHECK ERROR //')"
    return 1
  fi
  if [ "$writers" != "$instances" ] || [ "$credits" != "$instances" ] || [ "$reads" != "$instances" ]; then
    echo "$label  FAIL: $writers, $credits and $reads checker reports, expected $instances of each (exit $status), see $log"
    return 2
  fi
  if [ "${tool_errors:-0}" -gt 0 ] || [ "${bench_fail:-0}" -gt 0 ] || [ "${pass:-0}" -ne 1 ] || [ "$status" != 0 ]; then
    echo "$label  FAIL: the bench did not pass (exit $status), see $log"
    return 2
  fi
  if [ "$quiet" = 1 ]; then
    if [ "$writes_total" -ne 0 ] || [ "$reads_total" -ne 0 ] || [ "$cycles_total" -eq 0 ]; then
      echo "$label  $figures  FAIL: listed as a run without window traffic"
      return 2
    fi
    echo "$label  $figures  PASS, no window traffic"
  elif [ "$writes_total" -eq 0 ] || [ "$cycles_total" -eq 0 ] || [ "$reads_total" -eq 0 ]; then
    echo "$label  $figures  FAIL: a checker checked nothing"
    return 2
  else
    echo "$label  $figures  PASS"
  fi
  run_writes=$writes_total
  run_cycles=$cycles_total
  run_reads=$reads_total
  return 0
}

# planted faults
# Each fault is put by sed into its own copy of the RTL, and the selftest passes only where the
# sed changed its line and the fault's own checker then reports an error.
if [ $selftest = 1 ]; then
  faults=(walker_highest credit_dropped forward_cut)
  declare -A fault_run=([walker_highest]="+test=bank" [credit_dropped]="+test=workload" [forward_cut]="+test=workload")

  for fault in "${faults[@]}"; do
    copy=$out/fault/$fault/rtl
    mkdir -p "$copy"
    cp -a "$root/rtl/." "$copy/" || fail "cannot copy the RTL"
    plant_fault "$fault" "$copy/rlc_window/window_store.sv" \
      || fail "the sed of fault $fault did not match window_store.sv"
    echo "checkers: selftest fault $fault: ${fault_text[$fault]}"
  done

  # one thread a build, three builds at a time
  for fault in "${faults[@]}"; do
    build rlc_window "$out/fault/$fault/rtl" "$out/obj/$fault" "$out/logs/build_$fault.log" 1 &
  done
  build_failed=0
  for fault in "${faults[@]}"; do
    wait -n || build_failed=1
  done
  [ $build_failed = 0 ] || fail "a verilator build failed, see $out/logs/build_*.log"
  for fault in "${faults[@]}"; do
    [ -x "$out/obj/$fault/bench" ] || fail "the build of fault $fault left no binary, see $out/logs/build_$fault.log"
  done
  built=$(date +%s)

  period=$(design_field rlc_window period "$root/rtl") || fail "cannot read designs/rlc_window.json"
  for fault in "${faults[@]}"; do
    simulate "$out/obj/$fault/bench" "$out/logs/$fault.log" ${fault_run[$fault]} +period_ns=$period &
  done
  wait

  caught=0
  for fault in "${faults[@]}"; do
    log=$out/logs/$fault.log
    checker=${fault_checker[$fault]}
    line=$(grep -m1 "^CHECK ERROR $checker " "$log")
    report=$(grep -m1 "^CHECK $checker " "$log")
    label=$(printf "%-15s %-9s %-16s" "$fault" "$checker" "${fault_run[$fault]}")
    if [ -n "$line" ] && [ -n "$report" ]; then
      echo "$label  caught: $(echo "$line" | sed -E "s/^CHECK ERROR $checker //")"
      caught=$((caught + 1))
    elif [ -n "$report" ]; then
      echo "$label  NOT CAUGHT: $(echo "$report" | sed -E "s/^CHECK $checker //")"
    else
      echo "$label  FAIL: no report of the $checker checker (exit $(cat "$log.status")), see $log"
    fi
  done
  finished=$(date +%s)
  echo "checkers: builds $((built - started)) s, simulations $((finished - built)) s"
  [ $caught -eq ${#faults[@]} ] || fail "$((${#faults[@]} - caught)) planted faults were not caught by their checker"
  echo "checkers: PASS"
  exit 0
fi

# builds
mkdir -p "$out/rtl"
cp -a "$root/rtl/." "$out/rtl/" || fail "cannot copy the RTL"
designs=(rlc_window lectoure_rlc)
for design in "${designs[@]}"; do
  build "$design" "$out/rtl" "$out/obj/$design" "$out/logs/build_$design.log" $jobs \
    || fail "verilator build of $design failed, see $out/logs/build_$design.log"
done
built=$(date +%s)

# run list
# design index plusargs
runs=()
for design in "${designs[@]}"; do
  mapfile -t arguments < <(design_field "$design" plusargs "$out/rtl")
  [ ${#arguments[@]} -gt 0 ] || fail "no bench runs in designs/$design.json"
  for index in "${!arguments[@]}"; do
    runs+=("$design|$index|${arguments[$index]}")
  done
done
echo "checkers: ${#runs[@]} bench runs with the checkers bound into every window_store, $jobs at a time"

for run in "${runs[@]}"; do
  IFS='|' read -r design index arguments <<< "$run"
  period=$(design_field "$design" period "$out/rtl") || fail "cannot read designs/$design.json"
  simulate "$out/obj/$design/bench" "$out/logs/${design}_$index.log" $arguments +period_ns=$period &
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
done
wait

# verdicts
# The top's ring run accesses registers alone and neither writes nor reads a window. Only the
# credit balance has something to check there, and the run must leave the store idle.
declare -A instances=([rlc_window]=1 [lectoure_rlc]=8)
quiet_runs=("lectoure_rlc|+test=ring")
passed=0
caught=0
broken=0
declare -A reads_total=([rlc_window]=0 [lectoure_rlc]=0)
declare -A cycles_total=([rlc_window]=0 [lectoure_rlc]=0)
declare -A writes_total=([rlc_window]=0 [lectoure_rlc]=0)
for run in "${runs[@]}"; do
  IFS='|' read -r design index arguments <<< "$run"
  label=$(printf "%-12s %-22s" "$design" "$arguments")
  quiet=0
  for listed in "${quiet_runs[@]}"; do
    [ "$listed" = "$design|$arguments" ] && quiet=1
  done
  judge "$label" "$out/logs/${design}_$index.log" "${instances[$design]}" $quiet
  case $? in
    0)
      passed=$((passed + 1))
      reads_total[$design]=$((reads_total[$design] + run_reads))
      cycles_total[$design]=$((cycles_total[$design] + run_cycles))
      writes_total[$design]=$((writes_total[$design] + run_writes))
      ;;
    1) caught=$((caught + 1)) ;;
    *) broken=$((broken + 1)) ;;
  esac
done
finished=$(date +%s)
echo "checkers: builds $((built - started)) s, simulations $((finished - built)) s"
for design in "${designs[@]}"; do
  echo "checkers: $design, ${reads_total[$design]} reads checked, ${writes_total[$design]} writes checked and ${cycles_total[$design]} cycles balanced, summed over its instances"
done
echo "checkers: $passed of ${#runs[@]} runs passed"
[ $broken -eq 0 ] || fail "$broken runs failed or checked nothing, see $out/logs"
[ $caught -eq 0 ] || fail "$caught runs had checker errors"
echo "checkers: PASS"

#!/bin/bash
# usage: scripts/checkers/proof.sh [OUT_DIR]

set -uo pipefail

fail() {
  echo "store-proof: FAIL: $*"
  exit 1
}

[ $# -le 1 ] || fail "usage: scripts/checkers/proof.sh [OUT_DIR]"
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
out=${1:-$root/build/checkers-proof}
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
export TMPDIR=/tmp
jobs=3
started=$(date +%s)

for tool in sby yosys yosys-smtbmc yices-smt2 z3 timeout sed diff; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$here/faults.sh" ] || fail "$here/faults.sh not found"
source "$here/faults.sh"

# sources
rm -rf "$out/src" "$out/logs" "$out"/store_proof_*
mkdir -p "$out/src" "$out/logs"
for file in "$here/store_proof.sv" "$here/proof_bank.sv" "$here/store_proof.sby" \
            "$root/rtl/rlc_window/window_store.sv" "$root/rtl/common/clock_gate.sv" \
            "$root/scripts/lockstep/icg_model.v"; do
  cp "$file" "$out/src/" || fail "cannot copy $file"
done

# The write-buffer entries are clocked through their own clock gates. The proof has one clock, so
# the copy takes the gate's enable as an enable of the entry's registers on clk, which is what the
# gate does with its enable latched while the clock is low.
store=$out/src/window_store.sv
sed -i 's/^    always_ff @(posedge slot_clk) begin$/    always_ff @(posedge clk) if (post_slot[slot] || pdu_slot[slot] || walker_slot[slot]) begin/' "$store"
if diff -q "$store" "$root/rtl/rlc_window/window_store.sv" > /dev/null || grep -q "posedge slot_clk" "$store" \
   || ! grep -q -F ".enable      (post_slot[slot] || pdu_slot[slot] || walker_slot[slot])," "$store"; then
  fail "the entry clock of window_store.sv did not match its gate's enable"
fi

# the fault task must find two writers of one entry
cp "$store" "$out/src/window_store_fault.sv"
plant_fault walker_highest "$out/src/window_store_fault.sv" \
  || fail "the sed of fault walker_highest did not match window_store.sv"

# tasks
tasks=(balance unique writers reach fault)
run_task() {
  local task=$1
  local begin
  begin=$(date +%s)
  (cd "$out/src" && timeout 3600 sby -f -d "$out/store_proof_$task" store_proof.sby "$task") \
    > "$out/logs/$task.log" 2>&1
  echo "$? $(( $(date +%s) - begin ))" > "$out/logs/$task.status"
}

for task in "${tasks[@]}"; do
  run_task "$task" &
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
done
wait

# verdicts
# The three properties must be proved, the cover reached and the planted fault found. Anything
# else, a time-out or an induction that did not close among them, is undecided and fails.
declare -A expected=([balance]=PASS [unique]=PASS [writers]=PASS [reach]=PASS [fault]=FAIL)
declare -A meaning=(
  [balance]="free credits + held entries + credits taken and not written = 14"
  [unique]="no two held entries hold one index"
  [writers]="no entry chosen by two writers in one cycle"
  [reach]="the three writers each take a free entry in one cycle"
  [fault]="${fault_text[walker_highest]}")
status=0
for task in "${tasks[@]}"; do
  log=$out/logs/$task.log
  read -r code seconds < "$out/logs/$task.status"
  result=$(awk '{print $1; exit}' "$out/store_proof_$task/status" 2>/dev/null)
  step=$(grep -oE "(Reached cover statement|Assert failed|failed assertion).* step [0-9]+" "$log" | head -1 | grep -oE "[0-9]+$")
  inducted=$(grep -oE "Trying induction in step [0-9]+" "$log" | tail -1 | grep -oE "[0-9]+$")
  engine=$(grep -m1 -oE "engine_0 \([a-z0-9 ]+\)" "$log" | sed -E 's/engine_0 \((.*)\)/\1/')
  label=$(printf "%-8s %-16s" "$task" "${engine:-no engine}")
  case "$task:$result" in
    balance:PASS | unique:PASS | writers:PASS)
      echo "$label  PASS, proved by k-induction at depth 2 in $seconds s: ${meaning[$task]}"
      ;;
    reach:PASS)
      echo "$label  PASS, covered at step ${step:-?} in $seconds s: ${meaning[$task]}"
      ;;
    fault:FAIL)
      echo "$label  PASS, counterexample at step ${step:-?} in $seconds s: ${meaning[$task]}"
      ;;
    *)
      if [ "$result" = "${expected[$task]}" ]; then
        echo "$label  FAIL: unexpected result in $seconds s, see $log"
      elif [ "$result" = FAIL ]; then
        echo "$label  FAIL: counterexample at step ${step:-?} in $seconds s, in $out/store_proof_$task/engine_0"
      else
        echo "$label  UNDECIDED (${result:-no status}, exit $code${inducted:+, induction reached step $inducted}) after $seconds s, see $log"
      fi
      status=1
      ;;
  esac
done

echo "store-proof: $(( $(date +%s) - started )) s"
[ $status = 0 ] || fail "the store proof did not pass"
echo "store-proof: PASS"

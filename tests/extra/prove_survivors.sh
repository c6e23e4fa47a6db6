#!/bin/bash
# usage: tests/extra/prove_survivors.sh [OUTPUT_DIR]

set -uo pipefail

fail() {
  echo "prove_survivors: FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd -P)
proofs=$root/tests/extra/proofs
out=${1:-$root/build/extra/proofs}
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd -P)
export TMPDIR=/tmp

for tool in sby yosys yosys-smtbmc yices-smt2 sed grep; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# runs one configuration and prints its verdict, which must be the one given
prove() {
  local name=$1 config=$2 wanted=$3 log=$out/$1.log verdict
  (cd "$proofs" && timeout 1800 sby -f -d "$out/$name" "$config") > "$log" 2>&1
  verdict=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$log" | tail -1)
  echo "prove_survivors: $name: ${verdict:-no verdict}"
  grep -m 2 'failed assertion' "$log" | sed 's/^.*summary: */  /'
  [ "${verdict%%,*}" = "DONE ($wanted" ]
}

# A copy of one RTL file with exactly one line changed, and a configuration that reads it instead.
# Its base case runs deep enough to reach the change from a reset.
bad_copy() {
  local name=$1 config=$2 file=$3 from=$4 to=$5 found
  mkdir -p "$out/bad"
  found=$(grep -cF -- "$from" "$root/$file")
  [ "$found" -eq 1 ] || fail "expected one line '$from' in $file, found $found"
  sed "s/$(printf '%s' "$from" | sed 's/[][\/.*^$]/\\&/g')/$(printf '%s' "$to" | sed 's/[\/&]/\\&/g')/" \
    "$root/$file" > "$out/bad/$name.$(basename "$file")"
  grep -qF -- "$to" "$out/bad/$name.$(basename "$file")" || fail "sed left no '$to' in the copy of $file"
  found=$(grep -cF -- "../../../$file" "$proofs/$config")
  [ "$found" -eq 1 ] || fail "$config does not read $file once"
  sed -e "s|^\.\./\.\./\.\./$file\$|$(basename "$file") $out/bad/$name.$(basename "$file")|" \
    -e "s|^depth [0-9]*\$|depth 24|" "$proofs/$config" > "$out/bad/$name.sby"
  grep -qx "depth 24" "$out/bad/$name.sby" || fail "no depth line in $config"
}

# survivors of the partition's draw: the queue macro's ren_in held at 1 (sram_2c_128x64.sv), and the
# reset value of poll_newer inverted (poll_timer.sv)
status=0
prove queue_read queue_read.sby PASS || status=1
prove poll_newer poll_newer.sby PASS || status=1

# Each proof must find a counterexample once the survivor would show at the ports: the queue takes
# the macro's word after a clock edge without a read, or a NACK as well as a poll restarts the timer.
bad_copy queue_read_bad queue_read.sby rtl/rlc_window/retx_queue.sv \
  "      read_issued <= read_now;" "      read_issued <= read_now || test_enable;"
prove queue_read_bad "$out/bad/queue_read_bad.sby" FAIL || status=1
bad_copy poll_newer_bad poll_newer.sby rtl/rlc_window/update_pipe.sv \
  "      poll_restart <= is_poll && fresh;" "      poll_restart <= (is_poll || is_nack) && fresh;"
prove poll_newer_bad "$out/bad/poll_newer_bad.sby" FAIL || status=1

[ $status -eq 0 ] || fail "see the logs in $out"
echo "prove_survivors: PASS"

#!/usr/bin/env bash
# usage: model/run.sh [--bug NAME] [--run NAME] [--threads N] [--limit SECONDS]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=$root/build/model
threads=1
limit=300
bug=""
only=""

while [ $# -gt 0 ]; do
  case $1 in
    --bug) bug=$2; shift 2 ;;
    --run) only=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    *) echo "run.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

# runs: name, model, constants set in the copy (- for none), depth bound (0 for the whole
# state space)
#
# The last three runs keep the inputs under which the model found the stale mark, the freed
# hole entry and the passed repeat in the RTL. The options run found a poll injected for an SN
# that the walker released in the same cycle, at depth 16.
runs="
arq_messages         arq_messages -                                                                  0
update_pipe          update_pipe  SEGMENTS=false,PORT_STALL=false,COUNT_MAX=1                         31
update_pipe.segments update_pipe  RUNS=false,PORT_STALL=false                                         27
update_pipe.holes2   update_pipe  HOLES=2,RUNS=false,PORT_STALL=false                                 26
update_pipe.options  update_pipe  SEGMENTS=false,SCRUB=true,POLL=true,END_ERROR=true,NACKS=1,COUNT_MAX=1,PORT_STALL=false 19
update_pipe.drain    update_pipe  WIN=1,SEGMENTS=false,COUNT_MAX=1,NOTIFY_LATE=false                  0
update_pipe.marks    update_pipe  SEGMENTS=false,NACKS=1,COUNT_MAX=1,PORT_STALL=false,BAD_ACK=false,CLIP_INPUTS=false,NOTIFY_LATE=false 34
update_pipe.freed    update_pipe  RUNS=false,PORT_STALL=false,BAD_ACK=false,CLIP_INPUTS=false,NOTIFY_LATE=false 39
update_pipe.repeat   update_pipe  RUNS=false,PORT_STALL=false,BAD_ACK=false,NOTIFY_LATE=false         36
"

# planted bugs: name, runs (separated by commas), switch
bugs="
release-pending arq_messages                  BUG_RELEASE_PENDING
walk-ahead      arq_messages                  BUG_WALK_AHEAD
count-guard     arq_messages                  BUG_COUNT_GUARD
no-forward      update_pipe                   BUG_NO_FORWARD
walker-early    update_pipe                   BUG_WALKER_EARLY
rab-stale       update_pipe                   BUG_RAB_STALE
no-in-flight    update_pipe,update_pipe.marks BUG_NO_IN_FLIGHT
older-front     update_pipe,update_pipe.marks BUG_OLDER_FRONT
trust-full      update_pipe,update_pipe.freed BUG_TRUST
no-hole-bypass  update_pipe.holes2            BUG_NO_HOLE_BYPASS
"

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

selected=$(echo "$runs" | awk 'NF { print $1 }')
switch=""
if [ -n "$bug" ]; then
  line=$(echo "$bugs" | awk -v b="$bug" '$1 == b')
  if [ -z "$line" ]; then
    echo "FAIL: unknown bug $bug, known:" >&2
    echo "$bugs" | awk 'NF { print "  " $1 }' >&2
    exit 2
  fi
  selected=$(echo "$line" | awk '{ print $2 }' | tr , ' ')
  switch=$(echo "$line" | awk '{ print $3 }')
elif [ -n "$only" ]; then
  selected=$only
fi

# set a constant in the copy, and fail if the line is not there
set_const() {
  local file=$1 name=$2 value=$3
  if ! grep -q "^  $name: [a-z0-9]*;" "$file"; then
    echo "FAIL: constant $name not found in $file" >&2
    exit 1
  fi
  sed -i "s/^  $name: [a-z0-9]*;/  $name: $value;/" "$file"
}

mkdir -p "$out"
status=0

for run in $selected; do
  line=$(echo "$runs" | awk -v r="$run" '$1 == r')
  if [ -z "$line" ]; then
    echo "FAIL: unknown run $run" >&2
    exit 2
  fi
  model=$(echo "$line" | awk '{ print $2 }')
  settings=$(echo "$line" | awk '{ print $3 }')
  bound=$(echo "$line" | awk '{ print $4 }')

  name=$run
  [ -n "$bug" ] && name=$run.$bug
  src=$out/$name.m
  cp "$here/$model.m" "$src"

  if [ "$settings" != - ]; then
    for setting in ${settings//,/ }; do
      set_const "$src" "${setting%%=*}" "${setting#*=}"
    done
  fi
  # a bounded search cannot prove the liveness property, so it is cut off
  if [ "$bound" != 0 ]; then
    if ! grep -q '^liveness ' "$src"; then
      echo "FAIL: no liveness property in $model.m" >&2
      exit 1
    fi
    sed -i '/^-- states before the stop hold trivially/,$d' "$src"
  fi
  if [ -n "$switch" ]; then
    set_const "$src" "$switch" true
  fi

  log=$out/$name.log
  rm -f "$out/$name" "$out/$name.c" "$log"
  rumur --quiet --threads "$threads" --bound "$bound" --deadlock-detection off \
    --pack-state off --set-capacity 33554432 --output "$out/$name.c" "$src"
  cc -O3 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  set +e
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' "$log" \
    | tail -1 | sed 's/^[[:space:]]*//; s/\.$//' || true)
  scope="whole state space"
  [ "$bound" != 0 ] && scope="depth $bound"
  if [ $rc -eq 124 ]; then
    echo "$name: FAIL, no result after $limit s"
    status=1
    continue
  fi
  if [ -z "$explored" ]; then
    echo "$name: FAIL, exit $rc and no state count in $log"
    status=1
    continue
  fi
  found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)

  if [ -z "$bug" ]; then
    if [ $rc -eq 0 ] && grep -q '^[[:space:]]*No error found\.' "$log"; then
      echo "$name: pass, $scope, $explored, $seconds s wall"
    else
      echo "$name: FAIL, exit $rc, $scope, $explored, $seconds s wall: $found (trace in $log)"
      status=1
    fi
  else
    if [ $rc -ne 0 ] && grep -qE 'error\(s\) found' "$log"; then
      echo "$name: counterexample found as expected, $explored, $seconds s wall: $found"
    else
      echo "$name: FAIL, the planted bug was not found (exit $rc), see $log"
      status=1
    fi
  fi
done

echo "model checks: $([ $status -eq 0 ] && echo pass || echo FAIL)"
exit $status

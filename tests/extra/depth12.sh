#!/bin/bash
# usage: tests/extra/depth12.sh [OUTPUT_DIR [SEED_COUNT]]

set -uo pipefail

fail() {
  echo "depth12: FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd -P)
out=${1:-$root/build/extra/depth12}
seeds=${2:-8}
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd -P)

for tool in verilator make sed grep awk cp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# replace exactly one line of a copy, or stop; the last argument is a text the result must hold
edit() {
  local file=$1 from=$2 to=$3 check=${4:-$3} found
  found=$(grep -cF -- "$from" "$file")
  [ "$found" -eq 1 ] || fail "expected one line '$from' in $file, found $found"
  sed -i "s/$(printf '%s' "$from" | sed 's/[][\/.*^$]/\\&/g')/$(printf '%s' "$to" | sed 's/[\/&]/\\&/g')/" "$file"
  grep -qF -- "$check" "$file" || fail "sed left no '$check' in $file"
}

# sources
rm -rf "$out/rtl" "$out/rtl12" "$out/tb"
cp -r "$root/rtl" "$out/rtl" || fail "cannot copy rtl/"
cp -r "$root/rtl" "$out/rtl12" || fail "cannot copy rtl/"
mkdir -p "$out/tb"
cp "$root/tb/rlc_window_tb.sv" "$out/tb/rlc_window_tb.sv" || fail "cannot copy the partition bench"

edit "$out/rtl12/rlc_window/rlc_window.sv" "localparam int STORE_ENTRIES = 14;" "localparam int STORE_ENTRIES = 12;"

# Every register check waits for settled(), which holds from 16 cycles after the last transfer or
# tick that the bench expects. The walker can still move TX_Next_Ack after that without a transfer.
cp "$out/tb/rlc_window_tb.sv" "$out/tb/rlc_window_drain_tb.sv"
edit "$out/tb/rlc_window_drain_tb.sv" \
  "return model.idle() && !nack_valid && !pdu_valid && cycle >= busy_until + 16 &&" \
  "return model.idle() && !nack_valid && !pdu_valid && cycle >= busy_until + 200 &&"

# the probe prints the cycle and TX_Next_Ack whenever it moves
cp "$out/tb/rlc_window_tb.sv" "$out/tb/rlc_window_probe_tb.sv"
edit "$out/tb/rlc_window_probe_tb.sv" "    check_outputs();" \
  "    check_outputs(); if (dut.u_update.tx_next_ack != probe_value) \$display(\"PROBE %0d %h\", cycle, dut.u_update.tx_next_ack); probe_value = dut.u_update.tx_next_ack;" \
  "PROBE %0d %h"
edit "$out/tb/rlc_window_probe_tb.sv" "  event cycle_end;" "  event cycle_end; logic [17:0] probe_value = '0;"

# clock_gate names the ICG cell directly, so the simulation needs a model of it
cat > "$out/icg_model.v" <<'MODEL'
module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

build() {
  local name=$1 rtl=$2 bench=$3
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -j 4 --Mdir "$out/$name" --top-module rlc_window_tb -o bench \
    "$out/icg_model.v" "$rtl"/common/*.sv "$rtl"/rlc_window/*.sv \
    "$root/macros/fakeram7_128x64.sv" "$root/macros/fakeregfile_128x64.sv" \
    "$root/tb/model/rlc_model_pkg.sv" "$bench" > "$out/$name.build.log" 2>&1 ||
    fail "verilator could not build $name, see $out/$name.build.log"
  [ -x "$out/$name/bench" ] || fail "no bench binary in $out/$name"
}

# the RTL as it stands, then 12 entries with the bench as it stands, with the longer settling, and
# with the probe
build reference "$out/rtl" "$out/tb/rlc_window_tb.sv"
build locked "$out/rtl12" "$out/tb/rlc_window_tb.sv"
build drain "$out/rtl12" "$out/tb/rlc_window_drain_tb.sv"
build probe "$out/rtl12" "$out/tb/rlc_window_probe_tb.sv"
build drain14 "$out/rtl" "$out/tb/rlc_window_drain_tb.sv"

run() {
  local name=$1 seed=$2
  (cd "$root" && timeout 300 "$out/$name/bench" +verilator+seed+1 +verilator+rand+reset+1 \
    +test=random +seed="$seed" +period_ns=1.25) > "$out/$name.random.seed$seed.log" 2>&1
}

# seed 2 first, as in the failing trial, then the others
status=0
failed=()
for name in reference locked drain; do
  for seed in 2 $(seq 1 "$seeds" | grep -vx 2); do
    run "$name" "$seed"
    log="$out/$name.random.seed$seed.log"
    last=$(grep -v '^- ' "$log" | tail -1)
    cycles=$(grep -o 'RUN random seed [0-9]*: [0-9]* cycles' "$log" | grep -o '[0-9]* cycles')
    if [ "$last" = "BENCH PASS" ]; then
      echo "depth12: $name seed $seed: pass, ${cycles:-no cycle count}"
      continue
    fi
    echo "depth12: $name seed $seed: ${last:-no result}, ${cycles:-no cycle count}"
    grep -m 3 '^ERROR' "$log" | sed 's/^/  /'
    if [ "$name" = locked ]; then
      failed+=("$seed")
    else
      status=1
    fi
  done
done

# where a locked run read TX_NEXT_ACK_LOW short, the probe run of the same seed, whose stimulus is the
# same, tells whether and when TX_Next_Ack reached the expected value
for seed in "${failed[@]}"; do
  log="$out/locked.random.seed$seed.log"
  miss=$(grep -m 1 '^ERROR cycle [0-9]*: register 00000008 reads' "$log")
  if [ -z "$miss" ]; then
    echo "depth12: locked seed $seed fails on something other than TX_NEXT_ACK_LOW"
    status=1
    continue
  fi
  run probe "$seed"
  read_cycle=$(echo "$miss" | awk '{print $3}' | tr -d ':')
  expected=$(echo "$miss" | awk '{print $NF}')
  reached=$(awk -v from="$read_cycle" -v want="$expected" \
    '$1 == "PROBE" && $2 >= from - 8 && tolower(substr($3, length($3) - 3)) == tolower(want) {print $2; exit}' \
    "$out/probe.random.seed$seed.log")
  if [ -z "$reached" ]; then
    echo "depth12: seed $seed: TX_Next_Ack never reaches $expected after the read in cycle $read_cycle"
    status=1
  else
    echo "depth12: seed $seed: read in cycle $read_cycle, TX_Next_Ack reaches $expected in cycle $reached ($((reached - read_cycle)) cycles later)"
  fi
done

# With 14 entries the locked bench reads TX_NEXT_ACK_LOW short on seeds 15 and 22 as well, and the
# longer settling passes both. The locked runs are reported, the runs with the longer settling judged.
for seed in 15 22; do
  run reference "$seed"
  last=$(grep -v '^- ' "$out/reference.random.seed$seed.log" | tail -1)
  echo "depth12: reference seed $seed (locked bench, 14 entries): ${last:-no result}"
  grep -m 1 '^ERROR' "$out/reference.random.seed$seed.log" | sed 's/^/  /'
  run drain14 "$seed"
  last=$(grep -v '^- ' "$out/drain14.random.seed$seed.log" | tail -1)
  echo "depth12: drain14 seed $seed (settling of 200 cycles, 14 entries): ${last:-no result}"
  [ "$last" = "BENCH PASS" ] || status=1
done

# a reference or drain run that fails, or a short read that TX_Next_Ack never makes good, is a miss
[ $status -eq 0 ] || fail "see $out/*.random.seed*.log"
echo "depth12: PASS"

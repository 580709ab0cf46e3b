#!/usr/bin/env bash
# Lane unit benches

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane"
mkdir -p "$build"
cd "$root"

sources=(rtl/qmux_pkg.sv rtl/qmux_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v rtl/qmux_walker.sv rtl/qmux_packer.sv)

# lint both units
for top in qmux_walker qmux_packer; do
  echo "lane_run: lint $top"
  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM --top-module "$top" "${sources[@]}"
done

# build the bench
echo "lane_run: building lane_tb"
verilator --binary --timing --assert -j 2 --timescale 1ps/1ps \
  --top-module lane_tb -Mdir "$build/lane_tb" -o lane_tb \
  "${sources[@]}" tb/unit/lane_tb.sv > "$build/lane_tb.log" 2>&1 \
  || { cat "$build/lane_tb.log"; exit 1; }

# run one test and stop on the first failure
run() {
  local log="$build/run_$(echo "$*" | tr ' +=' '___').log"
  echo "lane_run: running $1 seed $2 ${*:3}"
  "$build/lane_tb/lane_tb" "+test=$1" "+seed=$2" "${@:3}" > "$log" 2>&1 || true
  grep "^lane_tb: [0-9]* \(blocks\|bubbles\)" "$log" || true
  if ! grep -q "^lane_tb: PASS" "$log" || grep -q "%Error\|FAIL" "$log"; then
    head -n 40 "$log"
    echo "lane_run: FAIL $1"
    exit 1
  fi
}

for test in aligned unaligned one_byte sixteen offset12 seventeen long control padding truncation zero empty wrap; do
  run "$test" 1
done
for seed in 1 2 3 4 5 6 7 8; do
  run random "$seed"
done

# run the short entries with the encoder always ready
run sixteen 2 +ready=0
run offset12 2 +ready=0

# reset in mid-traffic and during an encoder stall
run random 9 +reset_at=3000
run random 10 +reset_at=3001
run sixteen 1 +reset_at=300
run offset12 3 +reset_at=650
run padding 1 +reset_at=120

# stream long aligned blocks, checking for bubbles on the link, under each
# ready pattern (4 alternating, 5 a 50-cycle stall mid-block, 6 random at +duty)
run stream 1
run stream 2 +ready=4
run stream 3 +ready=5
for duty in 25 50 90; do
  run stream 4 +ready=6 +duty=$duty
done

# the same ready patterns on unaligned and mixed traffic
run unaligned 2 +ready=4
run long 2 +ready=5
run random 11 +ready=5
run random 12 +ready=6 +duty=20
run random 13 +ready=6 +duty=90

# reset on a beat stalled in the middle of a block
run stream 5 +ready=5 +reset_on_stall=20
run random 14 +ready=6 +duty=30 +reset_on_stall=1 +reset_cycles=1
run unaligned 3 +ready=4 +reset_on_stall=1 +reset_cycles=2

# A corrupted expectation must make the bench fail.
echo "lane_run: running aligned with one expected byte corrupted"
if "$build/lane_tb/lane_tb" +test=aligned +seed=1 +corrupt=100 > "$build/run_corrupt.log" 2>&1 \
  && grep -q "^lane_tb: PASS" "$build/run_corrupt.log"; then
  echo "lane_run: FAIL the corrupted run passed"
  exit 1
fi
grep "byte 100" "$build/run_corrupt.log" | head -n 1

# A fault planted in the checkers' view must make the bench fail, with a
# message from each check named after it.
fault() {
  local name=$1 messages=$2
  shift 2
  local log="$build/run_fault_$name.log"
  echo "lane_run: running $1 with fault $name"
  "$build/lane_tb/lane_tb" "+test=$1" "${@:2}" "+fault=$name" > "$log" 2>&1 || true
  if grep -q "^lane_tb: PASS" "$log"; then
    echo "lane_run: FAIL the run with fault $name passed"
    exit 1
  fi
  IFS=';' read -r -a patterns <<< "$messages"
  for pattern in "${patterns[@]}"; do
    if ! grep -m 1 "$pattern" "$log"; then
      echo "lane_run: FAIL fault $name gave no '$pattern'"
      exit 1
    fi
  done
}

fault drop "bubble on the link;pulse .* ahead of the link;byte .* expected" stream +seed=1
fault flip "stalled beat changed" stream +seed=2 +ready=4
fault pulse "beat pulse late;lane holds;idle lane has returned" stream +seed=1
fault step "not at its size;idle lane has returned" stream +seed=1
fault stale "encoder valid during reset;stale beat after reset" stream +seed=5 +ready=5 +reset_on_stall=20

echo "lane_run: PASS"

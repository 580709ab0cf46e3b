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
  grep "^lane_tb: [0-9]* blocks" "$log" || true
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

# A corrupted expectation must make the bench fail.
echo "lane_run: running aligned with one expected byte corrupted"
if "$build/lane_tb/lane_tb" +test=aligned +seed=1 +corrupt=100 > "$build/run_corrupt.log" 2>&1 \
  && grep -q "^lane_tb: PASS" "$build/run_corrupt.log"; then
  echo "lane_run: FAIL the corrupted run passed"
  exit 1
fi
grep "byte 100" "$build/run_corrupt.log" | head -n 1

echo "lane_run: PASS"

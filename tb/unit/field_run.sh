#!/bin/sh
# Bank-field unit benches
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)

# RTL can name a mutated copy of rtl/, and BENCHES, LANE_COUNTS and LINT=0 narrow the run.
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/field}
mkdir -p "$BUILD"

sources() {
  echo "$1/qmux_pkg.sv $1/qmux_clock_gate.sv $ROOT/tb/models/ICGx1_ASAP7_75t_L.v" \
    "$1/qmux_sram_256x128.sv $1/qmux_sram_256x64.sv" \
    "$ROOT/tb/models/fakeram_256x128.sv $ROOT/tb/models/fakeram_256x64.sv" \
    "$1/qmux_arb.sv $1/qmux_bank.sv $1/qmux_xbar.sv $1/qmux_list.sv $1/qmux_dma.sv"
}

# lint each unit
for top in qmux_arb qmux_bank qmux_xbar qmux_list qmux_dma; do
  [ "${LINT:-1}" = 0 ] && break
  echo "field_run: lint $top"
  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM --top-module $top $(sources "$RTL")
done

# elaborate the units in Icarus, which the four-state run uses
if [ "${LINT:-1}" != 0 ]; then
  echo "field_run: icarus elaboration"
  iverilog -g2012 -gsupported-assertions -o "$BUILD/icarus.vvp" $(sources "$RTL")
fi

# Build one bench on the RTL in $1. The models are compiled without
# optimization, because a build takes far longer than its run.
build() {
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-UNUSEDPARAM \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    -GLANES=$4 --top-module $3 -Mdir "$BUILD/$2" \
    $(sources "$1") "$ROOT/tb/unit/$3.sv" > "$BUILD/$2.build.log" 2>&1
}

# build and run each bench at four and three lanes
failed=0
for bench in ${BENCHES:-field_arb_tb field_bank_tb field_list_tb}; do
  for lanes in ${LANE_COUNTS:-4 3}; do
    name=${bench}_$lanes
    echo "field_run: build $name"
    if ! build "$RTL" $name $bench $lanes; then
      tail -20 "$BUILD/$name.build.log"
      echo "FAIL $name (build)"
      failed=1
      continue
    fi
    echo "field_run: run $name"
    if "$BUILD/$name/V$bench" > "$BUILD/$name.log" 2>&1 && grep -q "^PASS" "$BUILD/$name.log"; then
      grep "^PASS" "$BUILD/$name.log"
    else
      tail -5 "$BUILD/$name.log"
      echo "FAIL $name"
      failed=1
    fi
  done
done

# plant a DMA ready that ignores the port reset, which the list bench must catch
BAD=$BUILD/bad_rtl
rm -rf "$BAD"
cp -r "$RTL" "$BAD"
sed -i 's/assign dma_ready = ready_q & ~port_rst;/assign dma_ready = ready_q;/' "$BAD/qmux_dma.sv"
name=field_list_tb_bad
echo "field_run: build $name with dma_ready not gated by reset"
if cmp -s "$RTL/qmux_dma.sv" "$BAD/qmux_dma.sv"; then
  echo "FAIL $name (fault not planted)"
  failed=1
elif ! build "$BAD" $name field_list_tb 4; then
  tail -20 "$BUILD/$name.build.log"
  echo "FAIL $name (build)"
  failed=1
else
  echo "field_run: run $name, which must fail"
  if "$BUILD/$name/Vfield_list_tb" > "$BUILD/$name.log" 2>&1 || grep -q "^PASS" "$BUILD/$name.log" \
    || ! grep -m 1 "dma_ready high during reset" "$BUILD/$name.log"; then
    echo "FAIL $name (the planted fault was not caught)"
    failed=1
  fi
fi

if [ $failed = 0 ]; then
  echo "field_run: PASS"
else
  echo "field_run: FAIL"
fi
exit $failed

#!/bin/sh
# Bank-field unit benches
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)

# RTL can name a mutated copy of rtl/, and BENCHES, LANE_COUNTS and LINT=0 narrow the run.
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/field}
mkdir -p "$BUILD"

COMMON="$RTL/qmux_pkg.sv $RTL/qmux_clock_gate.sv $ROOT/tb/models/ICGx1_ASAP7_75t_L.v \
  $RTL/qmux_sram_256x128.sv $RTL/qmux_sram_256x64.sv \
  $ROOT/tb/models/fakeram_256x128.sv $ROOT/tb/models/fakeram_256x64.sv"
UNITS="$RTL/qmux_arb.sv $RTL/qmux_bank.sv $RTL/qmux_xbar.sv $RTL/qmux_list.sv $RTL/qmux_dma.sv"

# lint each unit
for top in qmux_arb qmux_bank qmux_xbar qmux_list qmux_dma; do
  [ "${LINT:-1}" = 0 ] && break
  echo "field_run: lint $top"
  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM --top-module $top $COMMON $UNITS
done

# elaborate the units in Icarus, which the four-state run uses
if [ "${LINT:-1}" != 0 ]; then
  echo "field_run: icarus elaboration"
  iverilog -g2012 -gsupported-assertions -o "$BUILD/icarus.vvp" $COMMON $UNITS
fi

# build and run each bench at four and three lanes
failed=0
for bench in ${BENCHES:-field_arb_tb field_bank_tb field_list_tb}; do
  for lanes in ${LANE_COUNTS:-4 3}; do
    name=${bench}_$lanes
    echo "field_run: build $name"
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-UNUSEDPARAM \
      -GLANES=$lanes --top-module $bench -Mdir "$BUILD/$name" \
      $COMMON $UNITS "$ROOT/tb/unit/$bench.sv" > "$BUILD/$name.build.log" 2>&1; then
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

exit $failed

#!/usr/bin/env bash
# Control unit benches

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/ctrl"
mkdir -p "$build"
cd "$root"

# lint the control units
lint() {
  echo "ctrl_run: lint $*"
  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM "$@" \
    rtl/qmux_pkg.sv rtl/qmux_sync.sv rtl/qmux_clock_gate.sv rtl/qmux_reset_sync.sv \
    rtl/qmux_cfg_bridge.sv rtl/qmux_regs.sv rtl/qmux_grant.sv tb/models/ICGx1_ASAP7_75t_L.v
}

for top in qmux_sync qmux_clock_gate qmux_reset_sync qmux_cfg_bridge; do
  lint --top-module "$top"
done
for top in qmux_regs qmux_grant; do
  lint --top-module "$top" -GLANES=3
  lint --top-module "$top" -GLANES=4
done

# Build one bench with Verilator. The models are compiled without
# optimization, because a build takes far longer than its run.
compile() {
  local name=$1
  local top=$2
  local parameters=$3
  shift 3
  echo "ctrl_run: building $name"
  verilator --binary --timing -j 2 --timescale 1ps/1ps --sched-zero-delay -Wno-WIDTH $parameters \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    --top-module "$top" -Mdir "$build/$name" -o "$name" \
    rtl/qmux_pkg.sv "$@" "tb/unit/$top.sv" > "$build/$name.log" 2>&1 \
    || { cat "$build/$name.log"; echo "ctrl_run: FAIL building $name"; exit 1; }
}

# run one bench and stop on the first failure
run() {
  local name=$1
  shift
  echo "ctrl_run: running $name $*"
  "$build/$name/$name" "$@" > "$build/$name.run.log" 2>&1 \
    || { cat "$build/$name.run.log"; echo "ctrl_run: FAIL $name $*"; exit 1; }
  grep "^ctrl_" "$build/$name.run.log"
}

compile ctrl_clock_gate ctrl_clock_gate_tb "" rtl/qmux_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v
run ctrl_clock_gate

compile ctrl_reset ctrl_reset_tb "" rtl/qmux_sync.sv rtl/qmux_reset_sync.sv
run ctrl_reset +core_period=943 +cfg_period=5000
run ctrl_reset +core_period=4100 +cfg_period=1010

compile ctrl_regs_3 ctrl_regs_tb -GLANES=3 rtl/qmux_regs.sv
compile ctrl_regs_4 ctrl_regs_tb -GLANES=4 rtl/qmux_regs.sv
run ctrl_regs_3
run ctrl_regs_4

compile ctrl_grant_3 ctrl_grant_tb -GLANES=3 rtl/qmux_grant.sv
compile ctrl_grant_4 ctrl_grant_tb -GLANES=4 rtl/qmux_grant.sv
run ctrl_grant_3
run ctrl_grant_4

compile ctrl_bridge ctrl_bridge_tb "" rtl/qmux_sync.sv rtl/qmux_reset_sync.sv rtl/qmux_cfg_bridge.sv rtl/qmux_regs.sv
run ctrl_bridge +core_period=943 +cfg_period=5000 +core_phase=0 +cfg_phase=0
run ctrl_bridge +core_period=943 +cfg_period=5000 +core_phase=317 +cfg_phase=2113
run ctrl_bridge +core_period=1130 +cfg_period=3700 +core_phase=91 +cfg_phase=1500
run ctrl_bridge +core_period=4100 +cfg_period=1010 +core_phase=700 +cfg_phase=13

# repeat the crossing benches with synchronizers that resolve at random
compile ctrl_reset_jitter ctrl_reset_tb "" tb/unit/ctrl_sync_jitter.sv rtl/qmux_reset_sync.sv
run ctrl_reset_jitter +core_period=943 +cfg_period=5000 +jitter
run ctrl_reset_jitter +core_period=4100 +cfg_period=1010 +jitter

compile ctrl_bridge_jitter ctrl_bridge_tb "" tb/unit/ctrl_sync_jitter.sv rtl/qmux_reset_sync.sv rtl/qmux_cfg_bridge.sv rtl/qmux_regs.sv
run ctrl_bridge_jitter +core_period=943 +cfg_period=5000 +core_phase=0 +cfg_phase=0 +jitter
run ctrl_bridge_jitter +core_period=1130 +cfg_period=3700 +core_phase=91 +cfg_phase=1500 +jitter
run ctrl_bridge_jitter +core_period=4100 +cfg_period=1010 +core_phase=700 +cfg_phase=13 +jitter

# power-up states, release orders and clock phases, with both synchronizer models
compile ctrl_powerup ctrl_powerup_tb "" rtl/qmux_sync.sv rtl/qmux_reset_sync.sv rtl/qmux_cfg_bridge.sv rtl/qmux_regs.sv
run ctrl_powerup
run ctrl_powerup +verilator+seed+2

compile ctrl_powerup_jitter ctrl_powerup_tb "" tb/unit/ctrl_sync_jitter.sv rtl/qmux_reset_sync.sv rtl/qmux_cfg_bridge.sv rtl/qmux_regs.sv
run ctrl_powerup_jitter
run ctrl_powerup_jitter +verilator+seed+2

# plant a core reset taken straight from its synchronizer, without the
# registered copies, which the reset bench must catch
bad="$build/bad_rtl"
mkdir -p "$bad"
perl -0pe 's/always_ff \@\(posedge core_clk\) begin\n    core_rst <= ~core_rst_n_sync;\n  end/assign core_rst = ~core_rst_n_sync;/' \
  rtl/qmux_reset_sync.sv > "$bad/qmux_reset_sync.sv"
if cmp -s rtl/qmux_reset_sync.sv "$bad/qmux_reset_sync.sv"; then
  echo "ctrl_run: FAIL the fault was not planted"
  exit 1
fi
compile ctrl_reset_bad ctrl_reset_tb "" rtl/qmux_sync.sv "$bad/qmux_reset_sync.sv"
echo "ctrl_run: running ctrl_reset_bad, which must fail"
log="$build/ctrl_reset_bad.run.log"
if "$build/ctrl_reset_bad/ctrl_reset_bad" +core_period=943 +cfg_period=5000 > "$log" 2>&1 \
  || grep -q "^ctrl_reset: PASS" "$log"; then
  echo "ctrl_run: FAIL the run with the planted fault passed"
  exit 1
fi
for pattern in "core_rst not following core_rst_n at the third edge" "port_rst .* differs from core_rst"; do
  grep -m 1 "$pattern" "$log" || { echo "ctrl_run: FAIL the planted fault gave no '$pattern'"; exit 1; }
done

# plant a bridge that performs accesses without the ready flag, which the
# power-up bench must catch
perl -pe 's/^(  assign access = .*) & bridge_core_ready;/$1;/' rtl/qmux_cfg_bridge.sv > "$bad/qmux_cfg_bridge.sv"
if cmp -s rtl/qmux_cfg_bridge.sv "$bad/qmux_cfg_bridge.sv"; then
  echo "ctrl_run: FAIL the fault was not planted"
  exit 1
fi
compile ctrl_powerup_bad ctrl_powerup_tb "" rtl/qmux_sync.sv rtl/qmux_reset_sync.sv "$bad/qmux_cfg_bridge.sv" rtl/qmux_regs.sv
echo "ctrl_run: running ctrl_powerup_bad, which must fail"
log="$build/ctrl_powerup_bad.run.log"
if "$build/ctrl_powerup_bad/ctrl_powerup_bad" > "$log" 2>&1 \
  || grep -q "^ctrl_powerup: PASS" "$log"; then
  echo "ctrl_run: FAIL the run with the planted fault passed"
  exit 1
fi
for pattern in "^ERROR at 5186 ps: trial 0: access performed that was never requested (address 0x04, write enable 1" \
  "^ERROR at .* ps: trial 0: CTRL read 0x00000000 after reset, expected 0x7"; do
  grep -m 1 "$pattern" "$log" || { echo "ctrl_run: FAIL the planted fault gave no '$pattern'"; exit 1; }
done

echo "ctrl_run: PASS"

# Quetzal-MUX downlink MAC transport-block multiplexer: the specification's limits.
# Level qmux, flat. Modes: func (main), shift (scan shift). Clocks: core_clk, cfg_clk.
kind = "block"
kit = "asap7"
# Ceiling on synthesised logic cells: twice the planned size of about 50,000
# (synthesis settings alone move the count by half).
cells = 100000

[limits]
ir_drop_pct = 2.0            # static drop, each rail

[routing]
top_layer = "M7"             # signals on M1 to M7
top_supply_layer = "M9"      # M8 and M9 carry power

[power]
# Memory power at full rate, per instance.
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0

# Clocks. The first entry that matches binds, so each period names its mode.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943            # 1.06 GHz at SS, 0.63 V, 100 C

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0              # 200 MHz, asynchronous to core_clk

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0             # scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]   # hold, setup

# Port budgets, as shares of the port's clock period; every entry names its modes.
[[timing.port]]
name = ["grant_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["enc*"]
modes = ["func"]
input_pct = [0.0, 65.0]      # encoder links, both ways
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]      # register port, of cfg_clk
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput on the random-grant workload: 8 bytes per cycle per lane
# (32 with four lanes). The bench prints 'FIGURE lane_bytes_per_cycle N'.
[[goal]]
figure = "bench_lane_bytes_per_cycle"
min = 8.0

# Outline, fixed at RTL freeze: 155.52 x 311.04 um, twice as tall as wide,
# sized for 52% utilization with the spare cells counted.
[[goal]]
figure = "die_area_um2"
min = 48372.0
max = 48374.0

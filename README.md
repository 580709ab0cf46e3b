# Quetzal-MUX

Quetzal-MUX is a downlink MAC transport-block multiplexer for a baseband SoC,
built as one flat ASAP7 block. It takes grants from the MAC scheduler, walks
each grant's scatter-gather list over a banked 32 KB PDU buffer, writes the
3GPP TS 38.321 subheaders, byte-aligns the SDUs into 128-bit beats, pads to
the transport-block size and streams each block to the channel encoder. Three
lanes work side by side at 1.06 GHz (943 ps at the slow corner), with eight
256x128 buffer banks and two 256x64 list macros. The SoC places two copies.

<img src="runs/r24_final_layout.png" alt="Cell density of run r24's routed layout" width="200">

Cell density of run r24's routed layout: the eight banks in facing pairs
with their read registers in columns beside them, the list macros east of
them, lanes 0 and 1 in the north strip and lane 2 in the south. The layout
is routed and drawn, but not signed off.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
figures below come from run r24, `make signoff` from an empty build folder
in a clean worktree, on the flow files that commit 3790996 holds (the
run's own commits were not kept; commit a26b831 holds its tree setting). Sign-off on the extracted
layout gave SIGNOFF OPEN: 24 checks passed, and ir, slack, clocks and
electrical miss, each listed in signoff/pending with its cause. The timing
ECO round repaired its misses on the global routes, but after it routed
every net again setup was worse (-70.7 ps on the flow's extraction), so the
round failed and the routed variant `route` is the base. The B1 respin ran in the same `make signoff` on the routed variant and gave SIGNOFF FAIL: it inherits the base's four misses and adds its own route and DRC faults (below).
runs/README.rst lists every run, and doc/design_review.rst every open case.

| Target | Specification | Base: measured | Run | B1 (on r24) |
|---|---|---|---|---|
| Throughput, random-grant workload | at least 8 bytes per cycle per lane | 14.06 per lane, 42.18 in all (RTL) | bench `workload` | 12.74 per lane, 38.21 in all (B1 RTL, threshold 3) |
| Lanes | 3 or 4, nearest 50,000 cells | 3 | r01 | 3 |
| Cells | about 50,000 | 68,996 after synthesis | r24 | 69,026 in the B1 synthesis |
| core_clk at SS, setup | 943 ps | -55.5 ps on 29 endpoints, lane 2's packer stage registers (r21: -1.0 ps on 1) | r24 | -56.4 ps on the base's 29 endpoints; the truncation flag's path no longer misses (r18: -76.2 ps) |
| Hold at FF | met | -13.9 ps on 14 endpoints, DMA intake and staging (r21: -11.2 ps on 48) | r24 | -13.9 ps on 13 endpoints |
| Slew | 320 ps | 73 pins over at SS, up to 351.5 ps (r21: 122, up to 359.9 ps) | r24 | 73 pins, up to 351.4 ps |
| Clock slew at TT (L4) | 60 ps | met, 30.3 ps | r24 | met |
| Port skew | within 5% of the period (47.15 ps) of the mean | 66.6 ps at SS, 39 of 1,337 port registers outside, the grant descriptor registers latest (r21: 57.4 ps) | r24 | 66.7 ps |
| Encoder ready (L3) | at least 20 ps of setup slack at global route | 26 to 28 ps on the specification's budget at global route (r17); no ready path among the sign-off misses (r18, r21, r24) | r17, r24 | met |
| Utilization with spares | 50 to 54% | 55.9% (`make check-targets` on the routed database) | r24 | no cell added |
| Hold cells | about 3,000 | 3,801 (3,230 `HB4xp67`, 571 `BUFx2`); r21: 4,520 | r24 | no cell added |
| Macro clock advance at FF (R7) | at least 60 ps | 114.9 ps least over the issue registers (target check, extracted); 84.9 ps on the flow's estimate | r24 | clock tree kept |
| Outline | 155.52 x 311.04 um (locked) | 155.52 x 311.04 um | r24 | kept |
| Spare cells | at least 3% of cell area, every flop within 25 um | 3.08% (262 groups), largest 16.8 um | r24 | 36 spares used (15 for Change A, 21 for Change B, three of them buffers on the truncation flags) |
| Vt mix | SLVT at most 25% of cells | 2.7% (2,109 of 78,661) | r24 | kept |
| Stop-flag slack (B1 site) | at least 60 ps in base | 118.9 ps at placement (walker `bank_req_valid`) | r08 | not timed on its own |
| Coverage | 90% of lines and branches | 100% and 100% | CI, r24 | |
| Mutants | at least 85% of all and 70% of control mutants caught | 29 of 30 (96.7%) and 20 of 20 (100%); the one survivor (TRUNC_N bit 18) listed in tb/README.rst | mutant run at ef4272c, CI and r24 | |
| Scan | eight chains balanced within one flop | 8 chains of 2,454 and 2,455 flops, one lockup latch, a buffer at each scan output; shift simulation and the four-state reset check pass | r24 | shift simulation and reset check pass |
| Crossings | clean | passes | r24 | passes |
| Detailed route | clean | clean after eight passes in 74 minutes | r24 | 189 nets rerouted, clean in the router's view; sign-off's routing check finds 80 faults (corner spacing and end-of-line rules) between rerouted and held wires |
| DRC | clean | passes (103 of 512 windows) | r24 | 21 markers in 103 of 512 windows (M2 and M3 corner spacing, M4 spacing) |
| LVS | clean | passes | r24 | passes |
| IR drop | at most 2% per rail | VDD 1.02%, VSS 2.06% at a level-4 clock buffer on a rail end east of bank 3 (r21: 1.03% and 2.26%) | r24 | VDD 1.03%, VSS 2.11% |
| Metal-only respin | cells, clock tree and layers up to V0 kept | | | frozen, equiv and rtl pass; GDS XOR equal on the 17 layers up to V0 |
| Power | | 113.1 mW on the workload | r24 | 112.3 mW |

What is closed: the specification and interface (doc/), the reference model
and its cases, the Murphi models, the full RTL at three lanes, the bench
with its runs, the unit benches, the B1 bench, coverage and mutants in CI,
the constraints of both modes, and, in run r24's sign-off, the netlist
checks (size, structure, equiv, rtl, gatesim), crossings, placement,
macros, grid, routing, DRC, LVS, power, corners, parasitics, sdc,
constrained and exceptions. What is open: setup, hold, slew, port skew and
the VSS drop in sign-off (signoff/pending gives each with its cause), a
timing ECO round that holds its gains through the route, utilization with
spares (55.9% against 50 to 54%, four attempts recorded in
doc/design_review.rst, case L2), B1's route and DRC faults against the held wiring and the cases listed in
doc/design_review.rst.

## RTL freeze

The RTL (rtl/) was frozen at commit 63e64e9, the RTL of run r11. After the
freeze an RTL change needs a reason from a report, a review case or a
failing test, named in its commit message. One change has been made since:
commit 5ce650c gives each packer an output stage of two beat registers, so
that the encoder's ready reaches five flops a lane instead of about 160 load
enables. Its reason is sign-off's report on run r11, where 239 of those
paths missed setup at SS by up to 18.6 ps, and run r14, where placing the
output registers at their pins left them up to 7.4 ps short at global route
(design review S5, L3 and FP2). A second change, commit 329188d, keeps
the head select in eight copies, because the single select missed the
link's output budget by 17.9 ps at global route in run r15. The RTL is
frozen again at 329188d, from run r16 on.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks, as `.ci/run` calls them: model and cases, documents, `signoff run signoff/qmux.toml --only lock,design,bench,coverage,mutants`, the unit benches (`make unit-benches`), the B1 bench, the flow through global placement, `signoff run --early` on the placed database and the floorplan check, each own check also on a bad input |
| `make lint` | Verilator lint of the RTL |
| `make model` | The Murphi models (outside CI; needs the Debian package rumur) |
| `make cases` | Regenerates tests/cases/ from the reference model |
| `make synth`, `make place` | The flow in build/flow (flow/README.rst) |
| `make gds` | The back end in the variant `route`: scan chains, clock tree, global and detailed route, fill and GDS (hours) |
| `make signoff` | `make gds`, then sign-off's extraction of the routed variant, one timing ECO round on it (variant `eco`, the final base; the routed variant if the round fails), `signoff run signoff/qmux.toml --record` and the project's own scripts on the final base (scan shift, four-state reset check, target check), then the B1 respin on it: `make b1-synth eco-b1`, `signoff run signoff/qmux_b1.toml --record`, scan shift and reset check on the B1 netlist, the GDS XOR with its failing case, and the spare map |
| `make eco` | The timing ECO stage on a routed variant, with sign-off's parasitics (flow/README.rst) |
| `make eco-b1` | The B1 metal-only ECO on the base's final database, as variant `b1` |
| `make views` | The hand-off views of base and B1: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF per corner, SDC per mode (doc/integration.rst) |

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys
with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3.11.
Only SIGNOFF PASS from `signoff run signoff/qmux.toml` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `qmux` is the top |
| tb/ | top-level bench `qmux_tb`, unit benches, macro and clock-gate models |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | bench cases generated by model/gen_cases.py |
| constraints/ | SDC for the flow and the sign-off modes func and shift |
| flow/ | ORFS settings, hooks and Python floorplan scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and records |

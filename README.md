# Quetzal-MUX

Quetzal-MUX is a downlink MAC transport-block multiplexer for a baseband SoC,
built as one flat ASAP7 block. It takes grants from the MAC scheduler, walks
each grant's scatter-gather list over a banked 32 KB PDU buffer, writes the
3GPP TS 38.321 subheaders, byte-aligns the SDUs into 128-bit beats, pads to
the transport-block size and streams each block to the channel encoder. Three
lanes work side by side at 1.06 GHz (943 ps at the slow corner), with eight
256x128 buffer banks and two 256x64 list macros. The SoC places two copies.

<img src="runs/r32_route_layout.png" alt="Cell density of run r32's routed layout" width="200">

Cell density of run r32's routed layout: the eight banks in facing pairs
with their read registers in columns beside them, the list macros east of
them, lanes 0 and 1 in the north strip and lane 2 in the south. The layout
is routed and drawn, but not signed off.

## Status

The block is **not signed off**. Commit 403d540 mends the register bridge
at power-up (design review S9), so the block was laid out anew in run r32
(runs/r32_powerup_mend.rst): `make signoff` in a new worktree at 403d540
with an empty build folder. The base figures below come from that run and
from 403d540's flow files; the commits after it change documents, run
records, the unit benches, `runs/signoff.csv` and `signoff/pending`.

In r32 the timing ECO round was not kept, because its route of every net
left hold at FF worse on the flow's extraction (-5.2 to -12.5 ps), and the
threshold-voltage swap stopped on an assertion inside OpenSTA, so the
routed variant `route` is r32's base. Its sign-off (`signoff run
signoff/qmux.toml -D variant=route --record`) gives SIGNOFF FAIL: 25
checks pass; failed: slack (hold at FF -5.2 ps on 7 endpoints), electrical
(40 pins over the slew limit at SS) and clocks, the last only on the
pending row for port skew, which the layout now meets (41.4 ps at SS, 45.9
ps at FF, against 47.15 ps) and which has been removed. Setup is met at
every corner (+9.8 ps at SS); routing, DRC, LVS, IR drop, crossings,
equivalence and the gate-level simulations pass. Scan shift and the
four-state reset check pass, and the target check misses only utilization
with spares (56.1% against 50 to 54%, design review L2). `make signoff`
was stopped at its B1 synthesis, for time.

The B1 respin, its sign-off, the hand-off views of both revisions and the
release runs have not run on r32's layout. The B1 figures below come from
run r31 on the layout before 403d540 (runs/r31_vt_swap.rst), whose RTL
lacks the power-up mend; they describe the B1 steps, not the current
design. No release candidate passes: run r31's release runs, on the old
layout, gave SIGNOFF FAIL on clocks (base) and on routing, drc and clocks
(B1).

runs/README.rst lists every run, and doc/design_review.rst every open case.

| Target | Specification | Base: measured | Run | B1 (r31, layout before 403d540) |
|---|---|---|---|---|
| Throughput, random-grant workload | at least 8 bytes per cycle per lane | 14.06 per lane, 42.18 in all (RTL) | bench `workload`, r32 | 12.74 per lane, 38.21 in all (B1 RTL, threshold 3) |
| Lanes | 3 or 4, nearest 50,000 cells | 3 | r01 | 3 |
| Cells | about 50,000 | 69,086 after synthesis, 79,811 placed with spares, hold cells and tree | r32 | 69,026 in the B1 synthesis; no cell added |
| core_clk at SS, setup | 943 ps | met, +9.8 ps (`enc2_ready` to lane 2's `out_valid_q[1]`), +103.6 ps at TT, +145.2 ps at FF | r32 | met, +5.8 ps |
| Hold at FF | met | missed, -5.2 ps on 7 endpoints (bank 3's `read_data[89]` to lane 2's `word_q[89]`); +3.3 ps at SS | r32 | met, +0.7 ps (+0.4 ps at SS) |
| Slew | 320 ps | missed on 40 pins at SS (worst 374.9 ps), 15 at FF, 1 at TT; capacitance met | r32 | met, worst 300.4 ps at SS |
| Clock slew at TT (L4) | 60 ps | met, 45.7 ps | r32 | met, 40.7 ps |
| Port skew | within 5% of the period (47.15 ps) of the mean | met, 41.4 ps at SS, 42.0 ps at TT, 45.9 ps at FF, no port register outside | r32 | 71.0 ps, 39 outside |
| Encoder ready (L3) | at least 20 ps of setup slack at global route | 26 to 28 ps on the specification's budget at global route (r17); the worst setup path in sign-off, +9.8 ps (r32) | r17, r32 | met |
| Utilization with spares | 50 to 54% | 56.1% (`make check-targets` on the base) | r32 | no cell added |
| Hold cells | about 3,000 | 3,636 | r32 | no cell added |
| Macro clock advance at FF (R7) | at least 60 ps | 112.5 ps least over the issue registers (target check, extracted); 81.4 ps on the flow's estimate | r32 | clock tree kept |
| Outline | 155.52 x 311.04 um (locked) | 155.52 x 311.04 um | r32 | kept |
| Spare cells | at least 3% of cell area, every flop within 25 um | 3.05% (262 groups), largest 16.3 um | r32 | 45 spares used (24 for Change A, 21 for Change B) |
| Vt mix | SLVT at most 25% of cells | 3.4% (2,681 of 79,811) | r32 | kept |
| Stop-flag slack (B1 site) | at least 60 ps in base | not read on r32's layout; r31's base: `bank_req_valid` 105.1, 119.9 and 124.6 ps at SS in lanes 0, 1 and 2 | r31 | changed: `bank_req_valid` +75.2, +54.7 and +15.0 ps at SS in lanes 0, 1 and 2 |
| Coverage | 90% of lines and branches | 100% (748 lines) and 100% (231 branches) | CI, r32 | |
| Mutants | at least 85% of all and 70% of control mutants caught | 29 of 30 (96.7%) and 20 of 20 (100%); the one survivor (TRUNC_N bit 18) listed in tb/README.rst | mutant run at ef4272c, CI and r32 | |
| Scan | eight chains balanced within one flop | 8 chains of 2,455 and 2,456 flops, one lockup latch, a buffer at each scan output; shift simulation and the four-state reset check pass | r32 | shift simulation and reset check pass |
| Crossings | clean | passes, with the second synchronizer of `cfg_rst_n` | r32 | passes |
| Detailed route | clean | clean after eight passes in 88 minutes; the ECO round's route of every net clean after eight passes in 79.9 minutes (round not kept) | r32 | 211 nets rerouted (178 in the first route, 4 router violations left there), mend checks 43, 19 and 15; 14 routing faults against the held wiring in sign-off |
| DRC | clean | passes | r32 | 5 markers (corner spacing on M2 and M3, spacing on M4) |
| LVS | clean | passes | r32 | passes |
| IR drop | at most 2% per rail | VDD 0.90%, VSS 0.84% | r32 | VDD 0.86%, VSS 1.47% |
| Metal-only respin | cells, clock tree and layers up to V0 kept | | | frozen, equiv and rtl pass; GDS XOR equal on the 17 layers up to V0 |
| Power | | 113.9 mW on the workload | r32 | 113.2 mW on the workload |

What is closed: the specification and interface (doc/), the reference model
and its cases, the Murphi models, the full RTL at three lanes, the bench
with its runs, the unit benches (the power-up bench among them), the B1
bench, coverage and mutants in CI, the constraints of both modes, and, in
run r32's sign-off of the routed variant, the netlist checks (size,
structure, equiv, rtl, gatesim), setup at every corner, the port skew,
crossings, placement, macros, grid, routing, DRC, LVS, IR drop, power,
corners, parasitics, sdc, constrained and exceptions. What is open: hold at
FF and slew on r32's base (the ECO round that repairs them was not kept,
and the threshold-voltage swap stopped on an OpenSTA assertion;
signoff/pending), utilization with spares (56.1% against 50 to 54%, design
review L2), B1 on r32's layout with its sign-off, and with it B1's route and
DRC faults against the held wiring (design review S6), the hand-off views
and release runs of both revisions, and the cases listed in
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
link's output budget by 17.9 ps at global route in run r15. The RTL was
frozen again at 329188d, from run r16 to run r31. Commit 403d540 changes
the register bridge and the reset synchronizers, because at power-up the
core half could perform an access that the power-up state of the cfg half
held, before the bridge reset had reached it (design review S9; the unit
bench `ctrl_powerup` fails on the RTL before it). The RTL is frozen again
at 403d540, from run r32 on, which lays the block out anew.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks, as `.ci/run` calls them: model and cases, documents, `signoff run signoff/qmux.toml --only lock,design,bench,coverage,mutants`, the unit benches (`make unit-benches`), the B1 bench, the flow through global placement, `signoff run --early` on the placed database and the floorplan check, each own check also on a bad input |
| `make lint` | Verilator lint of the RTL |
| `make model` | The Murphi models (outside CI; needs the Debian package rumur) |
| `make cases` | Regenerates tests/cases/ from the reference model |
| `make synth`, `make place` | The flow in build/flow (flow/README.rst) |
| `make gds` | The back end in the variant `route`: scan chains, clock tree, global and detailed route, fill and GDS (hours) |
| `make signoff` | `make gds`, then sign-off's extraction of the routed variant, one timing ECO round on it (variant `eco`; the routed variant if the round fails; not run again while its inputs' content is unchanged), the threshold-voltage swap on that variant's sign-off parasitics (variant `eco_vt`, the final base), `signoff run signoff/qmux.toml --record` and the project's own scripts on the final base (scan shift, four-state reset check, target check), then the B1 respin on it: `make b1-synth eco-b1`, `signoff run signoff/qmux_b1.toml --record`, scan shift and reset check on the B1 netlist, the GDS XOR with its failing case, and the spare map |
| `make eco` | The timing ECO stage on a routed variant, with sign-off's parasitics (flow/README.rst) |
| `make eco-vt` | The threshold-voltage swap on a routed variant, with sign-off's parasitics: no place or wire changes (flow/README.rst) |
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

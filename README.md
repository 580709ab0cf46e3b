# Quetzal-MUX

Quetzal-MUX is a downlink MAC transport-block multiplexer for a baseband SoC,
built as one flat ASAP7 block. It takes grants from the MAC scheduler, walks
each grant's scatter-gather list over a banked 32 KB PDU buffer, writes the
3GPP TS 38.321 subheaders, byte-aligns the SDUs into 128-bit beats, pads to
the transport-block size and streams each block to the channel encoder. Three
lanes work side by side at 1.06 GHz (943 ps at the slow corner), with eight
256x128 buffer banks and two 256x64 list macros. The SoC places two copies.

<img src="runs/r34_layout.png" alt="Cell density of run r34's final base" width="200">

Cell density of the final base `eco_hold` (run r34): the eight banks in
facing pairs with their read registers in columns beside them, the list
macros east of them, lanes 0 and 1 in the north strip and lane 2 in the
south. It is run r32's placement and routing with run r33's
threshold-voltage swaps and run r34's 14 added cells (10 slew buffers, 4
hold cells) and the 29 nets they changed.

## Status

The base is **signed off**; B1 is **not**. The figures below come from run
r34 (runs/r34_slew_hold_rounds.rst), which ran the steps of `make signoff`
after the threshold-voltage swap by hand on the build folder of runs r32
and r33, at the flow files of commit b2291c7 (the RTL of 403d540); the
later commits change documents, run records, `runs/signoff.csv`,
`signoff/pending`, `scripts/spare_map.txt`, the default variant of
`make views` and one comment in `flow/eco.tcl`. No `make signoff` from a
clean checkout of these flow files has run.

Sign-off of the final base `eco_hold` (`signoff run signoff/qmux.toml -D
variant=eco_hold --record`) gives SIGNOFF PASS: 28 checks pass and none is
open. Setup is met by 17.1 ps at SS, hold by 2.6 ps at FF, the slew limit
at every corner (worst 318.3 ps at FF), the port skew by 1.1 ps at FF
(46.0 ps against 47.15 ps); routing, DRC, LVS, IR drop, crossings,
equivalence and the gate-level simulations pass. Scan shift and the
four-state reset check pass, and the target check misses only utilization
with spares (56.1% against 50 to 54%, design review L2).

The B1 respin ran on the final base in r34 (`make eco-b1
B1_BASE_VARIANT=eco_hold`, flow/eco_b1.tcl with the spare map it wrote):
44 spare cells, 199 nets routed again. Its sign-off (`signoff run
signoff/qmux_b1.toml -D base=eco_hold --record`) gives SIGNOFF OPEN: 27
checks pass; open: routing (11 corner-spacing faults between rerouted and
held wires) and drc (4 corner-to-corner markers on M3), design review S6.
Electrical (no pin over the slew limit), setup, hold, the port skew,
frozen, equivalence, LVS and IR drop pass; scan shift, the reset check and
the GDS XOR (17 layers below M1 equal) pass. The release run of the base
(`signoff run signoff/qmux.toml -D variant=eco_hold --release`) gives
SIGNOFF PASS; B1 has no release run, since its open items fail the release
bars. The hand-off views of both revisions are built and pass `make
views-check`; the B1 views serve integration trials only.

runs/README.rst lists every run, and doc/design_review.rst every open case.

| Target | Specification | Base: measured | Run | B1 |
|---|---|---|---|---|
| Throughput, random-grant workload | at least 8 bytes per cycle per lane | 14.06 per lane, 42.18 in all (RTL) | bench `workload`, r34 | 12.74 per lane, 38.21 in all (B1 RTL, threshold 3) |
| Lanes | 3 or 4, nearest 50,000 cells | 3 | r01 | 3 |
| Cells | about 50,000 | 69,086 after synthesis, 79,825 placed with spares, hold cells and tree | r32, r34 | 68,856 in the B1 synthesis; no cell added |
| core_clk at SS, setup | 943 ps | met, +17.1 ps (lane 1's `step_read_q[1]` to `stage_data_q[17]`), +109.7 ps at TT, +148.8 ps at FF | r34 | met, +17.1 ps |
| Hold at FF | met | met, +2.6 ps (bank 2's `read_data[4]` to lane 1's `word_q[4]`); +4.7 ps at SS, +3.6 ps at TT | r34 | met, +2.6 ps (+4.7 ps at SS, +3.7 ps at TT) |
| Slew | 320 ps | met at every corner: worst 307.5 ps at SS, 297.0 ps at TT, 318.3 ps at FF; capacitance met | r34 | met at every corner (the base's worst pins) |
| Clock slew at TT (L4) | 60 ps | met, 45.7 ps | r34 | met, 45.7 ps |
| Port skew | within 5% of the period (47.15 ps) of the mean | met, 41.3 ps at SS, 42.2 ps at TT, 46.0 ps at FF, no port register outside | r34 | met, 41.4 ps at SS, 42.2 ps at TT, 46.1 ps at FF |
| Encoder ready (L3) | at least 20 ps of setup slack at global route | 26 to 28 ps on the specification's budget at global route (r17); in sign-off the worst setup path at SS is internal (+17.1 ps, r34) | r17, r34 | met |
| Utilization with spares | 50 to 54% | 56.1% (`make check-targets` on the base) | r34 | no cell added |
| Hold cells | about 3,000 | 3,640 | r34 | no cell added |
| Macro clock advance at FF (R7) | at least 60 ps | 112.7 ps least over the issue registers (target check, extracted); 81.5 ps on the flow's estimate | r34 | clock tree kept |
| Outline | 155.52 x 311.04 um (locked) | 155.52 x 311.04 um | r32 | kept |
| Spare cells | at least 3% of cell area, every flop within 25 um | 3.05% (262 groups), largest 16.3 um | r34 | 44 spares used (21 for Change A, 23 for Change B) |
| Vt mix | SLVT at most 25% of cells | 3.4% (2,725 of 79,825) | r34 | kept |
| Stop-flag slack (B1 site) | at least 60 ps in base | `bank_req_valid` 155.8, 148.9 and 138.4 ps at SS in lanes 0, 1 and 2 (sign-off's timing of the base) | r34 | changed: `bank_req_valid` +101.0, +94.4 and +98.9 ps at SS in lanes 0, 1 and 2 |
| Coverage | 90% of lines and branches | 100% (748 lines) and 100% (231 branches) | CI, r34 | |
| Mutants | at least 85% of all and 70% of control mutants caught | 29 of 30 (96.7%) and 20 of 20 (100%); the one survivor (TRUNC_N bit 18) listed in tb/README.rst | mutant run at ef4272c, CI and r34 | |
| Scan | eight chains balanced within one flop | 8 chains of 2,455 and 2,456 flops, one lockup latch, a buffer at each scan output; shift simulation and the four-state reset check pass | r34 | shift simulation and reset check pass |
| Crossings | clean | passes, with the second synchronizer of `cfg_rst_n` | r34 | passes |
| Detailed route | clean | clean after eight passes in 88 minutes (r32); the slew and hold rounds' routes of their 21 and 8 changed nets on the routed database clean after four and two passes (r34) | r32, r34 | 199 nets rerouted (167 in the first route, clean in the router's view), mend checks 37, 17 and 12; 11 routing faults against the held wiring in sign-off |
| DRC | clean | passes | r34 | 4 markers (corner-to-corner spacing on M3) |
| LVS | clean | passes | r34 | passes |
| IR drop | at most 2% per rail | VDD 0.90%, VSS 0.84% | r34 | VDD 0.89%, VSS 0.84% |
| Metal-only respin | cells, clock tree and layers up to V0 kept | | | frozen, equiv and rtl pass; GDS XOR equal on the 17 layers up to V0 |
| Power | | 113.9 mW on the workload | r34 | 113.1 mW on the workload |

What is closed: the specification and interface (doc/), the reference model
and its cases, the Murphi models, the full RTL at three lanes, the bench
with its runs, the unit benches (the power-up bench among them), the B1
bench, coverage and mutants in CI, the constraints of both modes, and the
final base: run r34's sign-off and release run of `eco_hold` pass every
check (netlist checks, setup, hold and slew at every corner, the port
skew, crossings, placement, macros, grid, routing, DRC, LVS, IR drop,
power, corners, parasitics, sdc, constrained, exceptions and the record).
What is open: B1's route and DRC faults against the held wiring (design
review S6, signoff/pending), so B1 is not signed off; utilization with
spares (56.1% against 50 to 54%, design review L2); a `make signoff` from
a clean checkout of the current flow files; and the cases listed in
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
| `make signoff` | `make gds`, then sign-off's extraction of the routed variant, one timing ECO round on it (variant `eco`; the routed variant if the round is not kept or fails; not run again while its inputs' content is unchanged), the threshold-voltage swap that mends slew, setup and hold on that variant's sign-off parasitics (variant `eco_vt`), a slew round and a hold round that route only their changed nets on the routed database, each on sign-off's parasitics of its base (variants `eco_slew` and `eco_hold`, the final base; `eco_vt` if the hold round is not kept or either fails), `signoff run signoff/qmux.toml --record` and the project's own scripts on the final base (scan shift, four-state reset check, target check), then the B1 respin on it: `make b1-synth eco-b1`, `signoff run signoff/qmux_b1.toml --record`, scan shift and reset check on the B1 netlist, the GDS XOR with its failing case, and the spare map |
| `make eco` | The timing ECO stage on a routed variant, with sign-off's parasitics; `ECO_ROUTE_MODE=changed` routes only the changed nets on the routed database (flow/README.rst) |
| `make eco-vt` | The threshold-voltage swap on a routed variant, with sign-off's parasitics: mends slew, setup and hold with no place or wire change (flow/README.rst) |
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

# Quetzal-MUX

Quetzal-MUX is a downlink MAC transport-block multiplexer for a baseband SoC,
built as one flat ASAP7 block. It takes grants from the MAC scheduler, walks
each grant's scatter-gather list over a banked 32 KB PDU buffer, writes the
3GPP TS 38.321 subheaders, byte-aligns the SDUs into 128-bit beats, pads to
the transport-block size and streams each block to the channel encoder. Three
lanes work side by side at 1.06 GHz (943 ps at the slow corner), with eight
256x128 buffer banks and two 256x64 list macros. The SoC places two copies.

<img src="runs/r17_grt_layout.png" alt="Cell density of run r17 after global routing" width="200">

Cell density of run r17 after global routing: the eight banks in facing
pairs with their read registers in columns beside them, the list macros
east of them, lanes 0 and 1 in the north strip and lane 2 in the south. No
base has been signed off yet, so this is the latest placed and globally
routed block, not a signed-off layout.

## Status

The block is **not signed off**. The RTL, testbench, reference model,
constraints and the flow from RTL to GDS are in place, and so are the B1
respin's patch, bench, ECO stage, sign-off configuration and GDS XOR. The
only whole sign-off run so far is run r11's (SIGNOFF FAIL, every miss in
signoff/pending). Since then runs r13 to r17 have changed the floorplan,
the output stage (an RTL change, see below), the macro clock branch and the
place of the bank read registers. Run r17 is the first since r13 to reach
the detailed route: its first two passes left 27,868 and 3,407 violations,
about as many as r13's, and it has no routed database yet. The B1 scripts have been tried only
on a development base without a detailed route.

The figures below come from commit b591516 (run r17, at global route with
the flow's parasitic estimate) unless the row names another run; runs/README.rst
lists every run, and doc/design_review.rst every open case.

| Target | Specification | Base: measured | Run | B1 |
|---|---|---|---|---|
| Throughput, random-grant workload | at least 8 bytes per cycle per lane | 14.06 per lane, 42.18 in all (RTL) | bench `workload` | 12.74 per lane, 38.21 in all (B1 RTL, threshold 3) |
| Lanes | 3 or 4, nearest 50,000 cells | 3 | r01 | 3 |
| Cells | about 50,000 | 68,745 after synthesis | r15 | not measured |
| core_clk at SS | 943 ps | global route estimate: setup +1.0 ps, hold -2.2 ps at FF on 2 endpoints; extracted sign-off figure only from r11 (setup -18.6 ps on 239 ready paths) | r17, r11 | not run on a routed base |
| Encoder ready (L3) | at least 20 ps of setup slack at global route | 26 to 28 ps on the specification's budget | r17 | not measured |
| Utilization with spares | 50 to 54% | 56.07% after the tree and repair | r17 | no cell added |
| Hold cells | about 3,000 | 3,597 (3,147 `HB4xp67`, 450 `BUFx2`) | r17 | no cell added |
| Macro clock advance at FF (R7) | at least 60 ps | 71.3 ps (104.5 ps at SS) on the estimate | r17 | clock tree kept |
| Outline | 155.52 x 311.04 um (locked) | 155.52 x 311.04 um | r17 | kept |
| Spare cells | at least 3% of cell area, every flop within 25 um | 3.09%, largest 17.9 um | r11 | 33 spares used (15 for Change A, 18 for Change B) on the development base |
| Vt mix | SLVT at most 25% of cells | 4.3% (3,412 of 79,431) | `make check-targets` on r11 | kept |
| Stop-flag slack (B1 site) | at least 60 ps in base | 118.9 ps at placement (walker `bank_req_valid`) | r08 | not timed |
| Coverage | 90% of lines and branches | 100% and 100% | CI | |
| Mutants | at least 85% of all and 70% of control mutants caught | 29 of 30 (96.7%) and 20 of 20 (100%); the one survivor (TRUNC_N bit 18) listed in tb/README.rst | mutant run at ef4272c, and CI | |
| Scan | eight chains balanced within one flop | 8 chains of 2,390 and 2,391 flops, one lockup latch; shift simulation passes | r11 | shift simulation passes (development base) |
| Detailed route | clean | r13: 13 violations after five passes, not written; r17: 3,407 after two passes, not written | r13, r17 | 84 nets rerouted, no violation (development base) |
| DRC | clean | r11: 3,048 V6 spacing breaks in the grid's via stacks (changed since), 72 in the macro grid's, 82 of the route | r11 | not run |
| LVS | clean | r11: 113 shorts (the route's, and one VDD to VSS at a V8 cut) | r11 | not run |
| IR drop | at most 2% per rail | estimate 0.99% VDD, 1.94% VSS (after the tree, placement parasitics) | r14 | not run |
| Metal-only respin | cells, clock tree and layers up to V0 kept | | | frozen, equiv and rtl pass; GDS XOR equal below M1 (development base) |
| Power | | 113.6 mW at the signed-off period (84.1 mW macros, from Liberty) | r11 | not run |

What is closed: the specification and interface (doc/), the reference model
and its cases, the Murphi models, the full RTL at three lanes, the bench
with its runs, the unit benches, the B1 bench, coverage and mutants in CI,
the constraints of both modes, and, in the sign-off run on run r11's
layout, the netlist checks (size, structure, equiv, rtl, gatesim,
crossings), placement, macros, antenna, power, corners, parasitics, sdc,
constrained and exceptions. What is open is listed in signoff/pending and
in doc/design_review.rst (L1 to L5 and FP3 among them). Release 1.0 has
not been made: it waits for a `make signoff` from a clean checkout on a
routed base.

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

# Quetzal-MUX

Quetzal-MUX is a downlink MAC transport-block multiplexer for a baseband SoC,
built as one flat ASAP7 block. It takes grants from the MAC scheduler, walks
each grant's scatter-gather list over a banked 32 KB PDU buffer, writes the
3GPP TS 38.321 subheaders, byte-aligns the SDUs into 128-bit beats, pads to
the transport-block size and streams each block to the channel encoder. Three
lanes work side by side at 1.06 GHz (943 ps at the slow corner), with eight
256x128 buffer banks and two 256x64 list macros. The SoC places two copies.

<img src="runs/r08_layout.png" alt="Cell density of the placed block (run r08)" width="200"> <img src="runs/r11_final_layout.png" alt="Cell density of the routed block (run r11)" width="200">

The placed block (run r08, left): the eight banks in facing pairs, the list
macros east of them, lanes 0 and 1 in the north strip and lane 2 in the
south; the routed block of run r11 (right), after the tree and repair.

## Status

The RTL, testbench, reference model, constraints and the flow from RTL to
GDS are in place. **The RTL is frozen at commit 63e64e9** (see below). The
block is **not signed off**. The first full pass (run r11) reached a GDS
with its detailed route stopped after two passes (2,223 router violations
in sign-off's count), and `signoff run signoff/qmux.toml --record` ran on
it in both modes: SIGNOFF FAIL, with every miss in signoff/pending. The
figures below come from commit 63e64e9 (RTL) and ebaf01d (flow), run r11
unless another run is named (runs/README.rst lists every run); the changes
made after r11 for what its sign-off run found (spare gates' supply pins,
the grid's via stacks, the functional mode's scan constraints) have not
been through a whole run yet. Run r13 took them through global route (no
overflow, setup +0.9 ps at SS on the flow's estimate) and into the
detailed route, whose passes left 28,961, 3,445, 2,481, 89 and 13
violations in 2 hours 56 minutes at 12 threads; the router was still
repeating passes on the last 13 when it was stopped, so r13 has no
routed database (runs/r13_grid_stacks.rst). The route's limit is now 10
passes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, random-grant workload | at least 8 bytes per cycle per lane | 14.06 per lane, 42.18 in all (RTL) | bench `workload` |
| Lanes | 3 or 4, nearest 50,000 cells | 3 | r01 |
| Cells | about 50,000 | 68,409 after synthesis (63,577 without buffers); 79,431 after the tree and repair | r11 |
| core_clk at SS | 943 ps | sign-off, extracted: setup -18.6 ps on 239 encoder-ready paths; hold -4.0 ps at FF on 6 endpoints | r11 |
| Utilization with spares | 50 to 54% | 55.7% after the tree and repair (52.9% placed) | r11, r08 |
| Outline | twice as tall as wide | 155.52 x 311.04 um | r08 |
| Spare cells | at least 3% of cell area, every flop within 25 um | 3.09%, largest 17.9 um | r11 |
| Vt mix | SLVT at most 25% of cells | 4.3% (3,412 of 79,431) | `make check-targets` on r11 |
| Hold cells | about 3,000 | 4,584 (3,425 `HB4xp67`, 1,159 `BUFx2`) | r11 |
| Stop-flag slack (B1 site) | at least 60 ps in base | 118.9 ps at placement (walker `bank_req_valid`) | r08 |
| Coverage | 90% of lines and branches | 100% and 100%, in CI and in the sign-off run | r11 |
| Mutants | 26 of 30 and 14 of 20 caught | 93% and 100%; survivors listed in tb/README.rst | r11, CI |
| Scan | eight chains balanced within one flop | 8 chains of 2,390 and 2,391 flops, one lockup latch; shift simulation passes on the final database | r11 |
| Macro clock advance at FF (R7) | at least 60 ps, macro-input hold met | 113.5 ps extracted; macro-input hold +73.2 ps at FF | r11 |
| Detailed route | clean | r11: 2,223 router violations after two passes, no open net; r13: 13 after five passes (2 h 56 min at 12 threads), not written | r11, r13 |
| DRC | clean | 3,048 V6 spacing breaks in the grid's via stacks, 72 in the macro grid's stacks, 82 of the route (103 of 512 windows) | r11 |
| LVS | clean | 113 shorts (the route's, and one VDD to VSS at a V8 cut) | r11 |
| IR drop | at most 2% per rail | not computed: 2,349 spare gates' supply pins on no net | r11 |
| Power | | 113.6 mW at the signed-off period (84.1 mW macros, from Liberty) | r11 |

What is closed: the specification and interface (doc/), the reference model
and its cases, the Murphi models, the full RTL at three lanes, the bench
with eleven runs that all pass, coverage and mutants in CI, the constraints
of both modes, placement within 5% of the period, and, in the sign-off run
on run r11's layout, the netlist checks (size, structure, equiv, rtl,
gatesim, crossings), placement, macros, antenna, power, corners,
parasitics, sdc, constrained and exceptions. What is open is listed in
signoff/pending and in doc/design_review.rst.

## RTL freeze

The RTL (rtl/) was frozen at commit 63e64e9, the RTL of run r11. After the
freeze an RTL change needs a reason from a report, a review case or a
failing test, named in its commit message. One change has been made since:
commit 5ce650c gives each packer an output stage of two beat registers, so
that the encoder's ready reaches five flops a lane instead of about 160 load
enables. Its reason is sign-off's report on run r11, where 239 of those
paths missed setup at SS by up to 18.6 ps, and run r14, where placing the
output registers at their pins left them up to 7.4 ps short at global route
(design review S5, L3 and FP2). The RTL is frozen again at 5ce650c, from
run r15 on.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks, as `.ci/run` calls them: model and cases, documents, `signoff run signoff/qmux.toml --only lock,design,bench,coverage,mutants`, the unit benches (`make unit-benches`), the B1 bench, the flow through global placement, `signoff run --early` on the placed database and the floorplan check, each own check also on a bad input |
| `make lint` | Verilator lint of the RTL |
| `make model` | The Murphi models (outside CI; needs the Debian package rumur) |
| `make cases` | Regenerates tests/cases/ from the reference model |
| `make synth`, `make place` | The flow in build/flow (flow/README.rst) |
| `make gds` | The back end in the variant `route`: scan chains, clock tree, global and detailed route, fill and GDS (hours) |
| `make signoff` | `make gds`, then `signoff run signoff/qmux.toml --record` and the project's own scripts on the final database: scan shift, four-state reset check, target check |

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

# Quetzal-MUX

Quetzal-MUX is a downlink MAC transport-block multiplexer for a baseband SoC,
built as one flat ASAP7 block. It takes grants from the MAC scheduler, walks
each grant's scatter-gather list over a banked 32 KB PDU buffer, writes the
3GPP TS 38.321 subheaders, byte-aligns the SDUs into 128-bit beats, pads to
the transport-block size and streams each block to the channel encoder. Three
lanes work side by side at 1.06 GHz (943 ps at the slow corner), with eight
256x128 buffer banks and two 256x64 list macros. The SoC places two copies.

<img src="runs/r21_final_layout.png" alt="Cell density of run r21's routed layout" width="200">

Cell density of run r21's routed layout: the eight banks in facing pairs
with their read registers in columns beside them, the list macros east of
them, lanes 0 and 1 in the north strip and lane 2 in the south. The layout
is routed and drawn, but not signed off.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
figures below come from run r21, commit 5dd1ed2 (merged into main as
196ec7d; the commits after it change documents, run records, the pending
list, the views' default variant and the B1 route session only), sign-off on the extracted layout
unless the row says otherwise. Its `make signoff` started from an empty
build folder (after a `make route-grt` in the same folder) and gave SIGNOFF
FAIL; so did `signoff run signoff/qmux.toml --release` on the same
database, with 25 checks passed and ir, slack, clocks and electrical
failed. The timing ECO round in `make signoff` did not finish its detailed
route, so the base is the routed variant without it. The B1 ECO then
stopped `make signoff` on a deprecated router option; run again outside it
after the fix (commit 7229a71), it routed clean on r21's base, but it has
not been signed off there. The B1 column therefore gives run r18's B1
respin, on r18's routed base (commit ef4272c). runs/README.rst lists every run, and
doc/design_review.rst every open case.

| Target | Specification | Base: measured | Run | B1 (on r18) |
|---|---|---|---|---|
| Throughput, random-grant workload | at least 8 bytes per cycle per lane | 14.06 per lane, 42.18 in all (RTL) | bench `workload` | 12.74 per lane, 38.21 in all (B1 RTL, threshold 3) |
| Lanes | 3 or 4, nearest 50,000 cells | 3 | r01 | 3 |
| Cells | about 50,000 | 68,996 after synthesis | r21 | 69,026 in the B1 synthesis |
| core_clk at SS, setup | 943 ps | -1.0 ps on 1 endpoint (a crossbar gate's enable); r18: met, +10.4 ps | r21 | -76.2 ps on 4 endpoints, lane 2's truncation flag to TRUNC_N |
| Hold at FF | met | -11.2 ps on 48 endpoints (DMA intake, grant descriptor, scan inputs); r18: -4.2 ps on 3 | r21 | -4.2 ps on 3 endpoints |
| Slew | 320 ps | 122 pins over at SS, up to 359.9 ps; r18: 17, up to 355.7 ps | r21 | 21 pins, up to 438 ps on a spare gate's input |
| Clock slew at TT (L4) | 60 ps | met | r21 | met |
| Port skew | within 5% of the period (47.15 ps) of the mean | 57.4 ps at SS, 37 of 1,337 port registers outside; r18: 50.6 ps, 449 outside | r21 | 50.6 ps |
| Encoder ready (L3) | at least 20 ps of setup slack at global route | 26 to 28 ps on the specification's budget at global route (r17); met in sign-off (r18, r21) | r17, r21 | met |
| Utilization with spares | 50 to 54% | 56.2% (`make check-targets` on the routed database) | r21 | no cell added |
| Hold cells | about 3,000 | 4,520 (3,278 `HB4xp67`, 1,242 `BUFx2`); r18: 3,597 | r21 | no cell added |
| Macro clock advance at FF (R7) | at least 60 ps | 107.6 ps least over the issue registers (target check, extracted); 75.9 ps on the flow's estimate | r21 | clock tree kept |
| Outline | 155.52 x 311.04 um (locked) | 155.52 x 311.04 um | r21 | kept |
| Spare cells | at least 3% of cell area, every flop within 25 um | 3.04% (262 groups), largest 16.8 um | r21 | 33 spares used (15 for Change A, 18 for Change B) |
| Vt mix | SLVT at most 25% of cells | 3.3% (2,699 of 80,613) | r21 | kept |
| Stop-flag slack (B1 site) | at least 60 ps in base | 118.9 ps at placement (walker `bank_req_valid`) | r08 | not timed on its own |
| Coverage | 90% of lines and branches | 100% and 100% | CI | |
| Mutants | at least 85% of all and 70% of control mutants caught | 29 of 30 (96.7%) and 20 of 20 (100%); the one survivor (TRUNC_N bit 18) listed in tb/README.rst | mutant run at ef4272c, and CI | |
| Scan | eight chains balanced within one flop | 8 chains of 2,454 and 2,455 flops, one lockup latch, a buffer at each scan output; shift simulation passes | r21 | shift simulation passes |
| Crossings | clean | passes (r18: the cfg_clk synchronizer fed the lockup latch) | r21 | fails as r18's base |
| Detailed route | clean | clean after eight passes in 65 minutes | r21 | 84 nets rerouted; 4 of them on M8 and 13 corner spacing faults (on r21's base, with the layers limited: none above M7, router clean, not signed off) |
| DRC | clean | passes (103 of 512 windows) | r21 | 2 M3 corner spacing faults |
| LVS | clean | passes | r21 | passes |
| IR drop | at most 2% per rail | VDD 1.03%, VSS 2.26% at a tree's dummy load in the list channel; r18: 2.40% and 2.21% | r21 | 2.40% and 2.20% |
| Metal-only respin | cells, clock tree and layers up to V0 kept | | | frozen, equiv and rtl pass; GDS XOR equal on the 17 layers below M1 |
| Power | | 114.1 mW on the workload | r21 | 113.1 mW |

What is closed: the specification and interface (doc/), the reference model
and its cases, the Murphi models, the full RTL at three lanes, the bench
with its runs, the unit benches, the B1 bench, coverage and mutants in CI,
the constraints of both modes, and, in run r21's sign-off, the netlist
checks (size, structure, equiv, rtl, gatesim), crossings, placement,
macros, grid, routing, DRC, LVS, power, corners, parasitics, sdc,
constrained and exceptions. What is open: hold, setup by 1.0 ps, slew,
port skew and the VSS drop in sign-off (signoff/pending gives each with its
cause), the ECO round's detailed route, utilization with spares (56.2%
against 50 to 54%, three attempts recorded in doc/design_review.rst, case
L2), B1 on the final base with its own setup and route faults, the
hand-off views (`make views` has not been run on a routed base), and the
cases listed in doc/design_review.rst.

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

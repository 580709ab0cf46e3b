r33: hold and slew repaired by threshold-voltage swaps on r32's routes
========================================================================

Run r32 laid out the RTL of commit 403d540 anew; its ECO round was not
kept, and its routed variant ``route`` missed hold at FF (-5.2 ps) and the
slew limit (40 pins at SS). This run extends the threshold-voltage swap
stage (``flow/eco_vt.tcl``, commit e375fd6) so that it repairs slew and
hold as well as setup without touching a wire, and runs the steps of
``make signoff`` after the ECO round by hand, on r32's build folder
(``route`` and its sign-off parasitics, the round's variant ``eco``), in
the same worktree, on 2 threads for the swap and 4 for the B1 route. No
stage before the swap ran again. The swap ran at e375fd6; the base's
record run at d96594d (pending rows only); the base's scan shift after the
chain-list fix of ccc78da was applied by hand (below); the B1 steps at
ccc78da.

Swap stage
----------

``make eco-vt ECO_VT_BASE=route ECO_VT_VARIANT=eco_vt
ECO_VT_PARASITICS=build/signoff/eco_parasitics/parasitics`` (sign-off's
parasitics of ``route``, written by r32's ``make signoff``), 9.0 minutes for
the swaps. The flow's timing on those parasitics, before and after each
step (``eco_vt.txt``)::

  before: setup worst -15.5 ps, hold worst -5.2 ps, 10 setup and 7 hold endpoints miss
  before: 55 pins over the slew limit, 829.3 ps in all
  after the slew swaps of drivers: 16 pins over the slew limit, 46.1 ps in all
  after the slew swaps of inputs: 16 pins over the slew limit, 46.1 ps in all
  after the setup swaps: setup worst 3.8 ps, hold worst -5.2 ps, 0 setup and 7 hold endpoints miss
  after the hold swaps of data cells: setup worst 3.8 ps, hold worst -2.4 ps, 0 setup and 3 hold endpoints miss
  port registers' clock spread around the mean of all registers at WC BC: 44.0 50.0 ps
  port registers' clock spread after the swaps: 43.9 50.0 ps
  after 13 slew, 14 setup and 25 hold swaps (2 undone): setup worst 3.8 ps, hold worst 1.1 ps, 0 setup and 0 hold endpoints miss

- slew: 12 drivers took the super-low threshold voltage: eight bank read
  registers (``SDFHx1``) of banks 0, 2 and 6, whose outputs run to the
  crossbar, three placement buffers (``place10081``, ``place10287``,
  ``place9750``) and one hold buffer; of the cells driving their inputs,
  one (``_098726_``, ``INVx2``) was kept for a gain under 0.1 ps in all and
  two were undone for no gain. The drivers of
  the 16 pins left now have the super-low voltage or have no such twin; a
  stronger driver or a buffer there would change wires.
- setup: the worst of the ten misses ran from ``enc2_ready`` to lane 2's
  ``out_valid_q[1]`` and ``out_select_q``; they miss only on the flow's
  port budget, which counts from another mean clock arrival than
  sign-off's (sign-off: +9.8 ps on the same path in r32). 14 cells took
  the super-low voltage, among them two hold buffers, seven ``XNOR2x2``
  and the input buffers ``input312`` and ``input313``.
- hold, data cells: eight ``OR4x1``, the first ``_096245_`` on bank 3's
  ``read_data[89]`` to lane 2's ``word_q[89]``, went back to the low
  voltage.
- hold, clock buffers: the last misses ran from register to register with
  no cell or one inverter between (lane 1's ``stage_data_q[68]`` to lane
  0's ``g_step_entry[5].entry_q[23]`` scan input, 43 ps of skew). 17 clock
  buffers took the super-low voltage: 11 that drive capture registers'
  clock pins (lane 0's and lane 2's step entries, lane 1's block tag, the
  crossbar's lane 0 and lane 2 words, bank 3's write gate, the DMA's pair 1
  stage) and six one or two levels above them. No clock buffer's swap was
  undone; the spread moved by 0.1 ps at WC.

The Vt mix is 2,717 of 79,811 cells SLVT (3.4%; target check). The chain
list copied from ``route`` still named the low-voltage master of the eight
swapped read registers, so ``make scan-shift`` first stopped at its chain
check ("8 errors in .../eco_vt/scan_chains.txt"); commit ccc78da makes
``make eco-vt`` rewrite the list from the swap list, and the same ``awk``
command was applied by hand to this run's list before the scan shift below
(it changes the master on those eight lines and nothing else).
``make eco-vt-bad`` stops on parasitics without one net (FLW-0859), as it
must.

A first version of the extended script stopped on the same OpenSTA
assertion as r32's stage (``stl_vector.h:1149``, index out of range in a
table of edges) after its third setup swap, when it read the path of a
search made before a swap. Reading the endpoints into names before any
swap removed it.

Sign-off of the final base
--------------------------

``signoff run signoff/qmux.toml -D variant=eco_vt --record``::

  OPEN  electrical   9 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF OPEN qmux (not signed off): 27 passed; open: electrical

- slack: setup at SS +20.6 ps (lane 2's ``word_read_q[1]`` to
  ``stage_data_q[17]``), at TT +109.6 ps, at FF +148.3 ps; hold at SS
  +4.3 ps, at TT +3.6 ps (a spare flop into lane 2's ``buffer_entries``
  scan input), at FF +1.1 ps (lane 1's ``stage_data_q[68]`` to lane 0's
  ``entry_q[23]`` scan input). Scan shift mode meets both.
- electrical: 7 pins over 320 ps at SS (worst ``place10080/A`` 332.8 ps;
  r32: 40 pins, 374.9 ps), 9 at FF (worst ``_066397_/A2`` 323.2 ps; r32:
  15), none at TT (worst 315.5 ps; r32: 1). Capacitance passes.
- clocks: port skew 41.3 ps at SS, 42.1 ps at TT and 45.9 ps at FF against
  47.15 ps, none outside; clock slew 45.7 ps at TT.
- routing, DRC, LVS, IR drop (VDD 0.90%), crossings, equivalence, the RTL
  comparison, gate-level simulations, bench, coverage and mutants pass.
  Power 113.9 mW.

Scan shift passes on all eight chains and the four-state reset check
passes (``XCHECK PASS``). The target check misses only utilization with
spares, 56.1% against 50 to 54%.

Trial: a slew-only round routed on the routed database
------------------------------------------------------

To mend the last slew pins, which need a stronger driver or a buffer, a
round with ``ECO_REPAIR=design``, ``ECO_ROUTE_MODE=changed`` and a slew
margin of 3% ran on a trial output of the swap (the stage before its
clock buffer levels, with the same 16 slew pins) and copies of sign-off's
parasitics of ``route``. ``repair_design`` added 9 buffers (3 pins still
over on the global routes); the router took the 18 changed nets with every
other net's guides cleared, finished pin access in 3.5 minutes, and
stopped after 3 minutes of routing, at 20% of its first pass, with
DRT-1231: ``g_lane[0].u_packer.buffer_entries[301]$_DFF_P_/D`` has no
access point, a pin of a net the round had not touched. Memory rose to
30 GB by then. The sign-off command's help on closing (section asap7)
describes this stop and routes again after freeing that net's wire too, so
``make eco`` now retries with the named pin's net added (``flow/eco.mk``,
``ECO_ROUTE_ATTEMPTS``). The second attempt, with lane 0's ``beat[143]``
freed as well, passed that point, but its first pass ended with 886
violations::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0      1      0      8      0      4      0      3
  EOL                  0      1      0      1      0      2      0      0      0     10      0
  Metal Spacing       98    509      0      9      0      2      0      1      0     10      0
  Recheck              0     12      0      6      0      6      0      2      0      0      0
  Short                0     21      2     20      0     10      2     24      0     59      0
  eolKeepOut           0      9      0     12      0      9      0      3      0     30      0

and its second pass still had 793 half way, at 17 minutes a pass and
39 GB, so it was stopped. Why a route of 19 nets on the routed database
leaves that many violations has not been analysed; the CI run of 697f527
ran beside both attempts.

Base release run
----------------

``signoff run signoff/qmux.toml -D variant=eco_vt --release -j 6 --out
build/signoff/release_base`` at d96594d: SIGNOFF FAIL, 28 passed; failed:
electrical (the same slew pins; the release bars allow no open item).
``make views VIEWS_VARIANTS=eco_vt`` built the final base's views in 8
minutes and ``make views-check`` passes on them; ``enc0_valid``'s
clock-to-output rise at the smallest load reads 560.3 ps in the SS model,
419.7 ps in TT and 341.2 ps in FF, each written in a session with its own
corner alone.

B1
--

``make b1-synth`` (the B1 netlist, 68,856 cells in sign-off's count; r31: 69,026) and ``make
eco-b1 B1_BASE_VARIANT=eco_vt`` on the final base and its record run's
parasitics, at ccc78da (the edit and route scripts are r31's; change B's
status-access decode includes the bridge's ready flag since 403d540).
Change A takes 21 spare cells and change B 23 (44 in all); 66 nets were
wired over the used spares. The first route took 167 nets in 16.4 minutes,
clean in the router's view; the three mend checks found 40, 18 and 13
faults between a rerouted net and another and freed 57, 25 and 17 nets,
so 202 nets were routed again in all. The whole target took 73 minutes
(edit 3.1 minutes, mend checks about 8.5 minutes each).

``signoff run signoff/qmux_b1.toml -D base=eco_vt --record`` at 2bf66f7::

  OPEN  electrical   9 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  OPEN  drc          3 of 4 items passed
  OPEN  routing      5 of 8 items passed
  SIGNOFF OPEN qmux_b1 (not signed off): 26 passed; open: routing, drc, electrical

- slack: setup at SS +20.5 ps (the base's path), hold at FF +1.1 ps, at SS
  +4.4 ps and at TT +3.6 ps. Change A's request flags ``bank_req_valid``
  meet setup at SS by 101.0, 94.6 and 98.9 ps in lanes 0, 1 and 2 (base:
  155.8, 148.9 and 138.4 ps).
- routing: 12 corner-spacing faults between rerouted and held wires, 3 on
  M2, 8 on M3 and 1 on M4 (r31: 14); two of them touch clock nets
  (``clknet_leaf_85_core_clk_regs`` on M2 and a lane 2 word-entry clock
  net on M3). drc: 5 corner-to-corner spacing markers on M3 (r31: 5).
- electrical: the base's slew pins (7 at SS, worst ``place10080/A``
  333.2 ps; 9 at FF).
- frozen (no instance moved or changed, clock tree kept), equivalence to
  the B1 netlist, the port skew (45.9 ps at FF), LVS, IR drop (VDD 0.89%,
  VSS 0.84%) and the gate-level simulations pass. Power 113.1 mW.

``make b1-scan-shift b1-xcheck gds-xor gds-xor-bad spare-map
B1_BASE_VARIANT=eco_vt``: scan shift passes on all eight chains, the
four-state reset check passes, the GDS XOR finds the 17 layers below M1
equal (``GDSXOR PASS``) and fails, as it must, on a copy with one cell
moved, and ``scripts/spare_map.txt`` was written again (262 groups, 44
spares in use). ``runs/r33_b1_layout.png`` is the B1 layout's cell density
(``make route-pictures BACKEND_VARIANT=b1``); it shows the base's
placement, which B1 keeps.

``make views VIEWS_VARIANTS=b1`` built the B1 views in 9 minutes and ``make
views-check`` passes on them.

``signoff run signoff/qmux_b1.toml -D base=eco_vt --release -j 6 --out
build/signoff/release_b1`` at 2bf66f7: SIGNOFF FAIL, 27 passed; failed:
routing, drc, electrical (the same faults and pins as the record run).

Left open
---------

- Base and B1: the slew pins whose drivers have no faster twin. They need
  a stronger driver or a buffer and a route of the changed nets that keeps
  the rest; the trial above stopped on DRT-1231 and, with the pin's net
  freed too, did not converge in the time there was.
- B1: the corner-spacing faults between rerouted and held wires (design
  review S6).
- Utilization with spares, 56.1% (design review L2).
- ``make signoff`` from a clean checkout of the current flow files has not
  run: this run ran its steps after the ECO round by hand, on r32's build
  folder. The ECO round's key changed with ccc78da, so the next ``make
  signoff`` runs the round again.

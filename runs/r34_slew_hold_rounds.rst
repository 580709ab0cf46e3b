r34: slew and hold rounds routed on the routed database
=======================================================

Run r33's final base ``eco_vt`` (r32's layout with threshold-voltage
swaps) left 7 pins over the 320 ps slew limit at SS and 9 at FF in
sign-off, on four nets: ``net10081`` (a ``BUFx2`` over a 70 um box to
three loads), ``net10287`` (a ``BUFx6f`` to 24 loads, four of them 45 um
east of the rest), ``net9750`` (a ``BUFx10`` to 118 loads) and ``_016115_``
(bank 2's ``read_data[64]``, an ``SDFHx1`` to four loads over 53 um). A
timing of that layout on sign-off's parasitics with each driver replaced
in turn (no place or wire changed) gave these worst slews on the net:

================  ===========================================================
net               worst slew with the driver of each size (ps)
================  ===========================================================
``net10081``      BUFx2 332.8, BUFx3 253.0, BUFx4 218.1
``net10287``      BUFx6f 324.8, BUFx8 312.5, BUFx10 308.2, BUFx16f 303.7
``net9750``       BUFx10 323.2, BUFx12 319.6, BUFx16f 315.6, BUFx24 312.8
``_016115_``      SDFHx1 320.8, SDFHx2 under 200
================  ===========================================================

so two of the nets need a buffer on their wire, not a stronger driver, and
each change moves pins, so its nets must be routed again. This run makes
the timing ECO round route only its changed nets on the routed database
(``ECO_ROUTE_MODE=changed``), adds a repeater step for far loads and a
hold-only round, and runs the steps of ``make signoff`` after the
threshold-voltage swap by hand on r32's build folder (r33's variants
``route``, ``eco`` and ``eco_vt`` and their sign-off parasitics). No stage
up to ``eco_vt`` ran again. The hold round ran at the flow files of
b2291c7; the slew round ran before that commit, with its
``flow/eco_split.tcl`` and its changed-nets route but before the hold-only
mode and ``ECO_COMPARE_BASE`` were added, which do not change what a round
with ``ECO_REPAIR=design`` does; the two first slew attempts ran at
earlier states (below). The B1 steps ran at cce1cc5, the record runs at
cce1cc5 and c8763ac.

Slew round (variant ``eco_slew``)
---------------------------------

``make eco ECO_BASE=eco_vt ECO_VARIANT=eco_slew ECO_REPAIR=design
ECO_ROUTE_MODE=changed ECO_SLEW_MARGIN=3 ECO_FAR_LOADS=10
ECO_PARASITICS=<r33's sign-off parasitics of eco_vt>``, 12 threads in the
edit session.

- ``repair_design`` with a 3% slew margin (target 310.4 ps) found 10 nets
  and inserted 9 buffers: a ``BUFx24`` on ``net9750``, and ``BUFx2`` (SLVT)
  repeaters on ``net10081``, ``_052980_`` and six bank 2 read-data nets
  (``_016115_``, ``_016116_``, ``_016139_``, ``_016140_``, ``_016141_``,
  ``_016147_``); six of those eight nets (five read-data nets and
  ``_052980_``) were under the limit but over the target.
  It left ``net10287`` as it was (324.8 ps at its far loads).
- The far-load step (``flow/eco_split.tcl``) gave ``net10287``'s four far
  loads a ``BUFx4f`` half way to them, at (65.9, 194.1) um. On the global
  routes no pin was then over the target.
- Detailed placement moved only the 10 new cells (every other cell locked).
  20 nets were freed, and lane 0's ``beat[143]`` after the first attempt
  stopped on DRT-1231 at ``g_lane[0].u_packer.buffer_entries[301]$_DFF_P_/D``
  (the same pin as in r33's trial), so 21 nets were routed. The router
  left 287 violations after its first pass (7.8 minutes, the whole die),
  9 after the second, 3 after the third and none after the fourth: 23.8
  minutes for the edit session, 39 GB peak. A comparison of the two DEF
  files' net sections finds 22 nets whose wires differ from ``eco_vt``'s:
  the 21 routed ones and ``net11070``, which a later pass took up beside a
  marker. The 255 nets with the non-default rule keep their wires; on 252
  of them the database now marks the default-width segments as tapered
  (``TAPER`` in the DEF), which changes no shape.
- The flow's extraction after the round: no pin over the slew limit (16 in
  ``eco_vt``); setup +4.3 ps at WC; hold -17.3 ps at BC on three endpoints,
  the worst from bank 2's ``read_data[63]`` through a hold buffer to lane
  1's ``word_q[67]`` scan input: its read-data net lost its long wire to
  the repeater, so the register's output is faster. ``eco_compare.py``
  marks the round not kept.
- Sign-off of ``eco_slew`` (``--only electrical,slack,clocks``): electrical
  passes in both modes at every corner (worst slew 307.5 ps at SS on
  ``_094649_/B2``, 297.2 ps at TT and 318.5 ps at FF on ``_066430_/A1``, a
  load of ``net9750``); setup +17.1 ps at SS; hold +4.7 ps at SS, -6.4 ps at
  TT and -17.3 ps at FF on that path (3 endpoints at FF); port skew 41.3,
  42.2 and 46.0 ps at SS, TT and FF.

Two earlier attempts of this round did not finish. The first, with every
net's guides kept and no far-load step, stopped on DRT-1231 at the same pin
and was stopped in its second attempt, before its route, when the far-load
step was added to the script it reads. The second (the round as above with the non-default rules left on)
ended its first pass with 894 violations and its second with 616: 508
metal-spacing markers on M2 and 98 on M1, each between a clock net of the
tree (root and gate output nets, which have the rule's double spacing) and
a rail or its own clock gate, at the wires' tapered ends by pins. Sign-off's
DRC passes on those same wires (r33). The router cannot take up an
unchanged net in its first three passes and would have rerouted clock nets
after, so it was stopped; the round now takes the rule off every net it
does not route while the router runs and puts it back after. With the
rules on, the first pass took 15 minutes, twice as long.

Hold round (variant ``eco_hold``, the final base)
-------------------------------------------------

``signoff run signoff/qmux.toml -D variant=eco_slew --only parasitics``
(141 s), then ``make eco ECO_BASE=eco_slew ECO_VARIANT=eco_hold
ECO_COMPARE_BASE=eco_vt ECO_REPAIR=hold ECO_ROUTE_MODE=changed`` on those
parasitics, with the hold margin of 3 ps. ``repair_timing -hold`` found 6
endpoints under the margin and added 4 ``HB4xp67`` cells; the worst hold at
BC went from -17.3 to +3.1 ps on the global routes (setup +3.9 ps at WC).
The router took the 8 changed nets (no DRT-1231 this time): 5 violations
after the first pass, none after the second, 19.8 minutes. The DEF
comparison finds 9 nets changed against ``eco_slew`` (the 8 and
``_016175_``) and 29 against ``eco_vt``. The flow's extraction: setup
+3.9 ps at WC, hold +2.6 ps at BC, no slew pin over; against ``eco_vt``
(+3.8 and +1.1 ps) no worst slack got worse, so the round is kept.

Sign-off of the final base
--------------------------

``signoff run signoff/qmux.toml -D variant=eco_hold --record`` at cce1cc5
(pending rows only since b2291c7)::

  PASS  electrical   13 of 13 items passed, 198 s
  PASS  slack        36 of 36 items passed, 204 s
  PASS  drc          3 of 3 items passed, 645 s
  PASS  routing      6 of 6 items passed, 705 s
  PASS  clocks       16 of 16 items passed, 729 s
  SIGNOFF PASS qmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup at SS +17.1 ps (lane 1's ``step_read_q[1]`` to
  ``stage_data_q[17]``; r33: +20.6 ps), at TT +109.7 ps, at FF +148.8 ps;
  hold at SS +4.7 ps (the DMA's ``input_data_q[97]`` to pair 2's
  ``stage_data_q[48]`` scan input), at TT +3.6 ps (a spare flop into lane
  2's ``buffer_entries[617]`` scan input), at FF +2.6 ps (bank 2's
  ``read_data[4]`` to lane 1's ``word_q[4]``; r33: +1.1 ps). Scan shift
  mode meets both. Change A's site, ``bank_req_valid``, keeps 155.8, 148.9
  and 138.4 ps of setup at SS in lanes 0, 1 and 2.
- electrical: no pin over 320 ps in either mode at any corner (worst
  307.5 ps at SS on ``_094649_/B2``, 297.0 ps at TT and 318.3 ps at FF on
  ``_066430_/A1``); capacitance passes (worst 18.0 fF at SS against 23.0).
- clocks: port skew 41.3 ps at SS, 42.2 ps at TT and 46.0 ps at FF
  against 47.15 ps, no port register outside; clock slew 45.7 ps at TT.
- routing, DRC, LVS, IR drop (VDD 0.90%, VSS 0.84%), crossings,
  equivalence, the RTL comparison, gate-level simulations, bench, coverage
  and mutants pass. Power 113.9 mW; 79,825 cells placed; wire length
  671,066 um (M2 117,049, M3 245,293, M4 107,815, M5 100,571, M6 70,898,
  M7 29,441 um).

``make scan-shift`` (all eight chains), ``make xcheck`` (``XCHECK PASS``)
and ``make check-targets`` on ``eco_hold``: the target check passes 19
items and misses utilization with spares, 56.1% against 50 to 54%, as
before; the Vt mix is 2,725 of 79,825 cells SLVT (3.4%), the spares 3.05%
of cell area with every flop within 16.3 um, the macro clock advance at FF
112.7 ps. The flow's summary counts 3,640 hold cells. The cell density of
``eco_hold`` (``make route-pictures BACKEND_VARIANT=eco_hold``) is
``runs/r34_layout.png``; 18 of 377 squares of 10 um hold over 70% cell
area, as in r32's routed variant.

``make views VIEWS_VARIANTS=eco_hold`` built the final base's views in 6
minutes and ``make views-check`` passes on them; ``enc0_valid``'s
clock-to-output rise at the smallest load reads 560.6 ps in the SS model,
419.9 ps in TT and 341.3 ps in FF.

``signoff run signoff/qmux.toml -D variant=eco_hold --release -j 6 --out
build/signoff/release_base`` at cce1cc5, with the record run's
``runs/signoff.csv`` (committed in c8763ac): SIGNOFF PASS, 29 passed (the
record check among them, 18 of 18 figures within their bounds of
``runs/signoff.csv``); not applicable: frozen, antenna, rebuilt, levels,
faults.

B1
--

``make b1-synth`` (the B1 netlist, 68,856 cells in sign-off's count, as in
r33) and ``make eco-b1 B1_BASE_VARIANT=eco_hold`` on the final base and its
record run's parasitics, at cce1cc5 (the B1 scripts are r33's). Change A
takes 21 spare cells and change B 23 (44 in all, the same cells as on r33's
base, so ``scripts/spare_map.txt`` changed only in its first line); 66
nets were wired over the used spares. The first route took 167 nets in
14.8 minutes, clean in the router's view; the three mend checks found 37,
17 and 12 faults between a rerouted net and another and freed 52, 24 and
16 nets (the last check only counts), so 199 nets were routed again in
all. The whole target took about 70 minutes.

``signoff run signoff/qmux_b1.toml -D base=eco_hold --record`` at
c8763ac::

  PASS  electrical   13 of 13 items passed, 210 s
  PASS  slack        36 of 36 items passed, 219 s
  PASS  frozen       6 of 6 items passed, 308 s
  PASS  clocks       16 of 16 items passed, 819 s
  OPEN  drc          3 of 4 items passed, 829 s
  OPEN  routing      5 of 8 items passed, 1225 s
  SIGNOFF OPEN qmux_b1 (not signed off): 27 passed; open: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

- electrical: no pin over the slew limit at any corner (worst 307.5 ps at
  SS, 297.0 ps at TT, 318.3 ps at FF, the base's pins).
- slack: setup at SS +17.1 ps (the base's path), at TT +109.8 ps, at FF
  +148.8 ps; hold at SS +4.7 ps, at TT +3.7 ps, at FF +2.6 ps. Change A's
  request flags ``bank_req_valid`` meet setup at SS by 101.0, 94.4 and
  98.9 ps in lanes 0, 1 and 2 (base: 155.8, 148.9 and 138.4 ps).
- routing: 11 corner-spacing faults between rerouted and held wires, 3 on
  M2, 7 on M3 and 1 on M4 (r33: 12); ``clknet_leaf_85_core_clk_regs`` on
  M2 and a lane 2 word-entry clock net on M3 are among them, as in r33.
  drc: 4 corner-to-corner spacing markers on M3 (r33: 5).
- frozen (no instance moved or changed, clock tree kept), equivalence to
  the B1 netlist, the port skew (41.4, 42.2 and 46.1 ps at SS, TT and
  FF), LVS, IR drop (VDD 0.89%, VSS 0.84%) and the gate-level simulations
  pass. Power 113.1 mW.

``make b1-scan-shift b1-xcheck gds-xor gds-xor-bad spare-map
B1_BASE_VARIANT=eco_hold``: scan shift passes on all eight chains, the
four-state reset check passes, the GDS XOR finds the 17 layers below M1
equal (``GDSXOR PASS``) and fails, as it must, on a copy with one cell
moved, and the spare map was written again (262 groups, 44 spares in use).
``make views VIEWS_VARIANTS=b1`` built the B1 views in about 8 minutes and
``make views-check`` passes on both sets. No release run of B1 was made:
its routing and DRC items are open, which the release bars fail.

Left open
---------

- B1: the corner-spacing faults between rerouted and held wires (design
  review S6). The B1 route still holds every untouched net as special
  wiring; the changed-nets route of this run's rounds was not tried on it.
- Utilization with spares, 56.1% (design review L2).
- Thin margins on the final base: hold +2.6 ps at FF, the port skew 1.1 ps
  under its limit at FF and the slew 1.7 ps under it at FF on a load of
  ``net9750``. A later change to that net or its neighbours' wires should
  be judged on sign-off's figures.
- ``make signoff`` from a clean checkout of the current flow files has not
  run: this run ran its steps after the threshold-voltage swap by hand, on
  r32's build folder. The first ECO round's key changed with b2291c7, so
  the next ``make signoff`` runs that round again (about 80 minutes), then
  the swap, the slew round (about 35 minutes with one DRT-1231 retry) and
  the hold round (about 25 minutes).
- Each round's detailed route reads the whole die (7.8 minutes for the
  slew round's first pass) and peaks at 36 to 39 GB on 12 threads, so no
  other route can run beside it on this machine.
- The round's own timing after ``repair_design`` times a net whose loads it
  moved behind a new buffer on that net's old global route: the slew
  round's hold loss (-17.3 ps) showed only after its route. The hold round
  covers it; the repair's estimate itself is unchanged.

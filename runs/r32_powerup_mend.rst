r32: new layout after the register bridge's power-up mend
==========================================================

Commit 403d540 changes the reset synchronizers and the register bridge
(design review S9), so the block was laid out anew. ``make signoff`` ran in
a new worktree at 403d540 with an empty build folder, on 8 threads and 12
for the detailed routes, as run r30 did. The flow files are r31's. The
target was stopped at its B1 synthesis, for time: the six-hour mark of the
session fell inside the B1 steps, and the base it would have built on fails
sign-off. B1, the hand-off views and the release runs were not run on this
layout.

Stage times::

  synthesis, floorplan, placement, tree  15 minutes (69,086 cells after synthesis; r30: 68,996)
  global route and its timing            12 minutes
  detailed route                         88 minutes, clean after 8 passes (30,396 in the first), peak 38.2 GB
  sign-off's extraction                   3 minutes
  ECO edits                               4.3 minutes
  ECO route of every net                 79.9 minutes, clean after 8 passes (30,464 in the first)

Global and detailed route
-------------------------

At global route setup at SS missed by 0.8 ps on one endpoint and hold met
(+0.7 ps at FF), with 3,636 hold cells and 56.10% utilization with spares,
taps and macros (r30: +2.0 ps, +4.5 ps, 3,997 and 56.14%). After the
detailed route the flow's extraction gives setup +2.0 ps at SS and hold
-5.2 ps at FF on 14 endpoints.

ECO round not kept
------------------

On sign-off's parasitics of the routed variant the round found 10 setup and
7 hold endpoints missing and 55 slew pins over the limit less its margin.
It added 54 cells and resized 7, and left setup +6.3 ps and hold +3.1 ps at
FF on the global routes of its 118 changed nets. After its route of every
net the flow's extraction gave::

  eco-compare: BC max worst +131.1 ps in the base, +124.2 ps after the round
  eco-compare: BC min worst -5.2 ps in the base, -12.5 ps after the round
  eco-compare: WC max worst +2.0 ps in the base, +8.6 ps after the round
  eco-compare: WC min worst -5.0 ps in the base, +1.9 ps after the round

Hold at FF got worse, so by the project's rule ``make signoff`` kept the
routed variant ``route`` as the base. This is the hold counterpart of
design review S8: the route of every net moves near-critical paths by more
than the repair's margin.

The threshold-voltage swap then stopped on the routed variant with an
assertion inside OpenSTA (``stl_vector.h:1149``, an index out of range in
a table of edges), right after its first timing summary ("setup worst
-15.5 ps, hold worst -5.2 ps, 10 setup and 7 hold endpoints miss" on
sign-off's parasitics with the flow's constraints). The stage ran without
fault on r31's variant ``eco``. Its cause was not looked into. The swap
mends setup only, and sign-off finds setup met here, so it would not have
changed the verdict.

Sign-off of the routed variant
------------------------------

``signoff run signoff/qmux.toml -D variant=route --record`` (the record run
of ``make signoff``)::

  FAIL  electrical   7 of 13 items passed
  FAIL  slack        34 of 36 items passed
  FAIL  clocks       16 of 17 items passed
  SIGNOFF FAIL qmux (not signed off): 25 passed; failed: slack, clocks, electrical

- slack: hold at FF -5.2 ps on 7 endpoints, the worst bank 3's
  ``read_data[89]`` to lane 2's ``word_q[89]`` in the crossbar, in both
  modes. Setup at SS is met by 9.8 ps (``enc2_ready`` to lane 2's
  ``out_valid_q[1]``), hold at SS by 3.3 ps and at TT by 0.8 ps.
- electrical: slew over 320 ps on 40 pins at SS (worst ``place10080/A``,
  374.9 ps), 15 at FF and 1 at TT, which the ECO round would have mended.
- clocks: the port skew passes at every corner (41.4 ps at SS, 42.0 ps at
  TT and 45.9 ps at FF against 47.15 ps, no port register outside), so the
  check failed only on the stale pending row for port skew, which is now
  removed. Why this placement and tree meet it where r30's missed by 21 ps
  was not analysed; the margin at FF is 1.2 ps.
- routing, DRC, LVS, IR drop, crossings (with the second synchronizer of
  ``cfg_rst_n`` and the new answer flop), equivalence, the RTL comparison,
  the gate-level simulations and the bench pass. Power 113.9 mW.

Scan shift passes on all eight chains (2,455 and 2,456 flops) and the
four-state reset check passes (``XCHECK PASS``). The target check fails
only on utilization with spares, 56.1% against 50 to 54%; the macro clock
advance is 112.5 ps at FF, the largest flop-to-spare distance 16.3 um.

.. list-table:: Base against run r31
   :header-rows: 1

   * - Figure
     - r31 (``eco_vt``, RTL before 403d540)
     - r32 (``route``)
   * - Setup at SS
     - +5.5 ps
     - +9.8 ps
   * - Hold at FF
     - +1.7 ps
     - -5.2 ps (7 endpoints)
   * - Slew at SS
     - 300.3 ps worst, met
     - 374.9 ps worst, 40 pins over
   * - Port skew at SS, TT, FF
     - 68.6, 66.6, 66.9 ps
     - 41.4, 42.0, 45.9 ps
   * - Verdict
     - OPEN, 27 passed (clocks)
     - FAIL, 25 passed (slack, clocks, electrical)

Left open
---------

The base of this layout needs a hold and slew repair whose route does not
undo it. The next steps are a second ECO round on the round's own
parasitics, or a repair that keeps the route of the unchanged nets. The
threshold-voltage swap's crash needs a look before it is relied on. B1 on
this layout, its sign-off, the hand-off views of both revisions and the
release runs have not run.

r24: tree without dummy loads and a rerouting ECO round
=======================================================

``make signoff`` from an empty build folder, in a clean worktree. It
ran on the flow files that commit 3790996 holds: the run's own commits
were not kept, and the stages up to the routed variant ran on the same
files as the ECO round. The changes against run r21:

- the clock tree has no dummy loads (run r22);
- the ECO round routes every signal net again on its guides after its
  repair, in a session of its own, and fails if a negative worst slack of
  the flow's extraction gets worse than the base's (run r23);
- the B1 change B taps each lane's truncation flag through a spare buffer
  beside its register, and the B1 route session also reroutes nets wired
  over the used spares.

Placement, tree and global route
--------------------------------

The synthesis and the placement came out as in r21, and the tree and the
global route as in r22: no overflow, setup +0.7 ps at SS and hold +4.8 ps
at FF on the global routes, 3,801 hold cells (3,230 ``HB4xp67``, 571
``BUFx2``) and 55.87% utilization with spares, taps and macros. After the
tree, 3,293 endpoints missed hold before the repair (r21: 3,530).

Detailed route
--------------

Clean in its eighth pass, in 74.3 minutes on 12 threads at a peak of
37.8 GB::

  pass   violations   minutes
  0        30,100       18.0
  1         4,609       21.6
  2         3,630       16.1
  3           184        9.2
  4 to 7    3, 1, 1, 0   5.2

The flow's extraction of the routed variant gives setup -55.5 ps at SS on
29 endpoints, all in lane 2's packer stage registers behind a buffer that
took 182.9 ps on its routed net, and hold -13.9 ps at FF on 19 endpoints.

ECO round
---------

On sign-off's parasitics of the routed variant the round found setup at SS
-55.5 ps on 37 endpoints, hold at FF -13.9 ps on 14 and 95 slew pins over
the limit. It added 37 cells and resized 3, which cleared every miss on the
global routes of the 78 changed nets, in 4.7 minutes. The route session
then routed all 78,083 signal nets again on their guides, clean in 75.5
minutes on 12 threads. The flow's extraction of the new variant against
the routed one::

  eco-compare: BC max worst +130.7 ps in the base, +120.9 ps after the round
  eco-compare: BC min worst -13.9 ps in the base, -5.2 ps after the round
  eco-compare: WC max worst -55.5 ps in the base, -70.7 ps after the round
  eco-compare: WC min worst +10.6 ps in the base, +17.4 ps after the round
  eco-compare: the round made WC max worse on the flow's extraction

Hold improved, but setup got worse on the same 33 stage registers of lane
2's packer. Their worst path runs from ``word_read_q[0]`` through the
placement's buffer ``place11715`` (``BUFx3``), which took 166.6 ps on its
new route (182.9 ps on the first), so the repair's fix on the global
routes did not survive a route of every net. The round failed, and
``make signoff`` signed off the routed variant ``route``, as written.

On the same placement in r21, the same endpoint met setup by 17.6 ps: its
required time was 1,270.0 ps there against 1,212.0 ps here, while the data
arrived at about the same time (1,252.4 and 1,267.5 ps). The tree without
dummy loads clocks lane 2's stage registers, behind their gate on the root
tree, about 58 ps earlier, and global route did not show it (+0.7 ps of
setup at SS). The dummy loads had balanced that gated branch against the
register tree.

Sign-off of the routed variant
------------------------------

``signoff run signoff/qmux.toml -D variant=route --record`` gives SIGNOFF
OPEN: 24 checks pass, and ir, slack, clocks and electrical miss, each
covered by a row of ``signoff/pending``. Routing, DRC (103 of 512 windows),
LVS and crossings pass.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r21
     - r24
   * - Setup at SS
     - -1.0 ps, 1 endpoint
     - -55.5 ps, 29 endpoints (lane 2's packer stage registers)
   * - Hold at FF
     - -11.2 ps, 48 endpoints
     - -13.9 ps, 14 endpoints (DMA intake and staging)
   * - Slew over 320 ps at SS
     - 122 pins, up to 359.9 ps
     - 73 pins, up to 351.5 ps
   * - Port skew at SS
     - 57.4 ps, 37 of 1,337 registers
     - 66.6 ps, 39 of 1,337 registers
   * - IR drop VDD / VSS
     - 1.03% / 2.26%
     - 1.02% / 2.06%
   * - Clock slew at TT
     - met
     - 30.3 ps
   * - Power on the workload
     - 114.1 mW
     - 113.1 mW
   * - Utilization with spares (target check)
     - 56.2%
     - 55.9%

The worst VSS drop stays at ``clkbuf_4_7_0_core_clk_regs``, 14.4 mV, now
without the dummy load beside it: the buffer itself sits at the east end
of its rail, 3.8 um from the VSS strap. The port skew grew by 9 ps, with
the grant descriptor registers latest again (``desc_q[7]`` at 427.6 ps
against a mean of 361.0 ps at SS).

The project's own scripts on the routed variant: scan shift passes on all
eight chains, the four-state reset check passes, and the target check fails
on utilization with spares alone (55.9% of the core against 50 to 54%).

.. image:: r24_final_layout.png
   :alt: Cell density of the routed layout (11 of 377 squares of 10 um over 70%)

.. image:: r24_final_routing.png
   :alt: Routed layout

B1 respin
---------

``make b1-synth eco-b1`` on the routed variant used 36 spares (15 for
change A, 21 for change B, three of them the buffers on the truncation
flags), freed 99 nets wired over them and rerouted 189 nets, clean in the
router's view. ``signoff run signoff/qmux_b1.toml -D base=route --record``
gives SIGNOFF FAIL with 23 checks passed: frozen, equiv, rtl, LVS and
crossings pass, and the GDS XOR finds the 17 layers up to V0 equal. The
truncation flag's path no longer misses setup (r18: -76.2 ps). B1 inherits
the base's slack, clocks, electrical and ir misses (VSS 2.11%), and adds
its own: sign-off's routing check finds 80 faults (corner spacing on M2 to
M5, end-of-line rules on M3 to M5, one M4 spacing) and the DRC 21 markers in
103 of 512 windows, all between rerouted and held wires, which the router
does not check against special wiring. Scan shift and the four-state reset
check pass on the B1 netlist, and ``scripts/spare_map.txt`` is written
from this B1 database.

r13: spaced grid stacks and connected spares
============================================

Run r11's flow from the floorplan's power grid on, with the changes that
its sign-off run called for, built as the variant ``r13``
(``make gds BACKEND_VARIANT=r13``, with the flow files of commit 298d8ae,
which were in the working tree when the run started; synthesis, floorplan,
macros and taps were r11's, copied). Every step ran on 8 threads, the
detailed route on 12. A run r12, the same placement at a target density of
0.50 in place of 0.60, was stopped during its repair at global route: it
lowered the 10 um squares over 60% cell area from 137 to 51 after the tree
but left setup at -44.6 ps at SS (r11: -8.1 after the tree, +0.1 at global
route), on the encoder-ready paths (design review S5), whose 158 load
enables a lane had spread further apart. It decided nothing else and has no
record of its own.

Changes against r11
-------------------

- Power grid (``flow/pdn.tcl``): the core grid's stacks from the rails to
  M9 space their two cuts at 114 nm (pdngen then puts the V6 cuts 82 nm
  apart, against 34 nm in r11, where the deck wants 45), and the macro
  grid's M5-to-M8 stacks take six rows of cuts at most (0.42 um tall
  arrays, against 1.5 um pads in r11, where M6 allows 640 nm).
- ``flow/supplies.tcl`` connects the spare gates' supply pins before the
  detailed route.
- ``constraints/qmux_scan.sdc``, which the tree step reads, bounds only the
  two scan crossings of chain 0 that it finds in the netlist.

Clock tree and global route
---------------------------

After the tree the figures equal r11's: the chains' steps between clock
leaves fell from 15,231 to 2,470, setup at SS was -8.1 ps on 110 packer
output registers after the repair, and hold +8.8 ps. At global route: no
overflow, 20.3% of the tracks used (r11: 20.6%), 79,147 cells and 4,316
hold cells (3,450 ``HB4xp67``; the repair at global route added 861
buffers, against 1,159 in r11). With the global routes' parasitics (``qmux_5_1_grt_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - SS
     - FF
   * - Worst setup slack (ps)
     - +0.9
     - +95.8
   * - Worst hold slack (ps)
     - +3.1
     - -9.0 (1 endpoint)

Four pins miss max slew at SS, by up to 26 ps, all on the DMA input data
(r11: 18). Macro-input hold at FF: +72.3 ps at worst.

.. image:: r13_grt_congestion.png
   :alt: Estimated routing congestion after global routing

.. image:: r13_grt_layout.png
   :alt: Cell density after global routing

Detailed route
--------------

The detailed route ran with the committed settings (at most 30 passes,
12 threads). Pin access took 8 minutes, and the passes went as follows
(``5_2_route.tmp.log``; r11's first two passes beside):

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
     - r11
   * - 0
     - 51
     - 28,961
     - 28,096 (46 minutes)
   * - 1
     - 61
     - 3,445
     - 2,759 (60 minutes)
   * - 2
     - 38
     - 2,481
     - not run
   * - 3
     - 19
     - 89
     - not run
   * - 4
     - 4
     - 13
     - not run
   * - 5
     - 2.5
     - 13
     - not run

After pass 2 the violations were, by rule and layer: M3 shorts 427 and M3
spacing 392, end-of-line keep-out 636 on M2 and 82 on M3, M2 recheck 173,
M1 spacing 162, end-of-line spacing 126 on M2, cut spacing 91 on V3 to V6,
and the rest on M4 to M6. Pass 3 took them to 89, and passes 4 and 5 left
13 (M3 spacing 3, M3 short 3, M2 end-of-line keep-out 3, recheck 4 on M2
to M4). The router then went on with these 13 (pass 6 and later, several
minutes each), since it stops only at no violation or after pass 30, and
it writes the routed database only at its end. Pass 6 had covered 60% of
the die in 8 minutes, still with 13, when the route was stopped, because
the time set for the run would not have held the remaining passes, fill,
GDS and a sign-off run: r13 has no routed database, GDS or sign-off run. The router's report after pass 5 (``5_route_drc.rpt-5.rpt``) places the 13:
six are M3 spacing or shorts between a signal wire (four of them scan
enable leaves) and a supply net, at x = 36.6, 101.3, 101.4, 123.0, 144.6 and
150.0 um, beside the grid's rail-to-M9 stacks, whose M3 pads are wider now
that their cuts stand 114 nm apart; four are rechecks on one scan enable
leaf net; three are end-of-line keep-outs on M2 between a bank register and
a packer clock net.

What r13 shows
--------------

- The changes to the grid cost the router little: its first two passes
  left about as many violations as r11's (28,961 and 3,445 against 28,096
  and 2,759), and global routing used slightly fewer tracks.
- The route converges at this cell density. r11 was stopped after its
  second pass on the pace of that pass; the third and fourth passes, which
  r11 never ran, took the count from 2,481 to 13 in 23 minutes. The first
  three passes take 2 hours 30 minutes at 12 threads.
- At most 30 passes then spends up to two hours on a handful of
  violations before the database is written. The limit is now 10 passes
  (``flow/backend_config.mk``), which writes it about half an hour after the
  count stopped falling here; what remains is for an ECO step on the
  routed database.

r25: tree with dummy loads, clock cells kept near the rails' stacks
===================================================================

``make signoff`` in a clean worktree at commit e804185. The first start,
at commit 39baea7, stopped in the tree stage on an error of the new
script (its reach was set inside the procedure that sources it); commit
e804185 fixed that, and ``make signoff`` was started again in the same
build folder, so the synthesis and the placement come from the first start
and every stage from the tree on from the second. One input of the tree
stage differs from a start in an empty folder: the first start had
rewritten the scan chain order, so the reordering read 2,315 steps between
clock leaves before it and 2,315 after (14,891 before it in an empty
folder). The changes against run r24:

- the tree keeps the tree builder's dummy loads, as in run r21;
- ``flow/rail_ends.tcl`` moves every clock-net driver and dummy load whose
  centre lies more than 1.35 um past the last M9 stack of either supply in
  its row back within that reach, ahead of the repair after the tree.

Placement, tree and global route
--------------------------------

The synthesis and the placement came out as in r21 and r24. The move
checked 3,896 cells of the tree and moved 414 of them; the farthest had
stood 4.83 um past its row's last stack (``clkload9``). No overflow, 20.3%
of the tracks used, 820,045 um of wire. After the tree, 3,530 endpoints
missed hold before the repair, as in r21.

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - r21
     - r24
     - r25
   * - Worst setup slack at SS (ps)
     - +1.7
     - +0.7
     - +2.0
   * - Worst hold slack at FF (ps)
     - -5.1 (2 endpoints)
     - +4.8
     - +4.5
   * - Hold cells
     - 4,520 (3,278 ``HB4xp67``, 1,242 ``BUFx2``)
     - 3,801 (3,230 ``HB4xp67``, 571 ``BUFx2``)
     - 3,997 (3,278 ``HB4xp67``, 719 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 56.22%
     - 55.87%
     - 56.14%
   * - Macro clock advance at FF / SS (ps)
     - 76.9 / 110.0
     - not recorded
     - 75.8 / 107.8
   * - Port registers' clock arrival at SS, from the mean (ps)
     - not recorded
     - not recorded
     - -140.2 to +74.7

The run was at least as good as r21 on setup, hold, hold cells and
utilization at global route, so the detailed route went on.

Detailed route
--------------

Clean in its eighth pass, in 68.7 minutes on 12 threads at a peak of
37.5 GB, alone on the machine::

  pass   violations   minutes
  0        30,784       15.7
  1         4,739       23.3
  2         3,726       17.7
  3           137        9.8
  4 to 7    4, 1, 1, 0   2.1

The flow's extraction of the routed variant ``route`` gives setup -5.5 ps
at SS on 2 endpoints and hold -13.7 ps at FF on 39 endpoints (total
-0.21 ns), 3,997 hold cells and 56.14% utilization with spares, taps and
macros. The macro clock advance is 67.1 ps at FF and 94.6 ps at SS. 18 of
377 squares of 10 um hold over 70% cell area.

.. image:: r25_final_layout.png
   :alt: Cell density of the routed variant (18 of 377 squares of 10 um over 70%)

.. image:: r25_final_routing.png
   :alt: Routed layout of the routed variant

ECO round
---------

On sign-off's parasitics of the routed variant the round found setup at SS
-12.5 ps on 12 endpoints, hold at FF -5.3 ps on 15 and 69 slew pins over
the limit. It added 43 cells (9 slew buffers and 34 hold cells) and
resized 6, which cleared every miss on the global routes of the 96 changed
nets, in 4.3 minutes. The route session then routed all 78,287 signal nets
again on their guides, clean in 70.7 minutes on 12 threads. The flow's
extraction of the new variant ``eco`` against the routed one::

  eco-compare: BC max worst +130.5 ps in the base, +115.3 ps after the round
  eco-compare: BC min worst -13.7 ps in the base, +1.1 ps after the round
  eco-compare: WC max worst -5.5 ps in the base, +1.9 ps after the round
  eco-compare: WC min worst +1.6 ps in the base, +4.7 ps after the round
  eco-compare: no negative worst slack got worse

So the round held, and ``eco`` is the final base: 4,031 hold cells (3,312
``HB4xp67``, 718 ``BUFx2``, one ``BUFx3``), 56.15% utilization with spares,
taps and macros, macro clock advance 68.4 ps at FF and 96.1 ps at SS, and
the port registers' clock arrival at SS from 122.9 ps before to 90.5 ps
after their mean on the flow's extraction.

.. image:: r25_eco_layout.png
   :alt: Cell density of the final base (18 of 377 squares of 10 um over 70%)

.. image:: r25_eco_routing.png
   :alt: Routed layout of the final base

Sign-off of the final base
--------------------------

``signoff run signoff/qmux.toml -D variant=eco --record`` (the record run
of ``make signoff``) gives SIGNOFF FAIL with 24 checks passed: slack and
ir fail only because their rows in ``signoff/pending`` had nothing left to
cover ("nothing fails under the pending row ... remove the row"), and
clocks and electrical are open under their rows. The rows of slack and ir
are removed in the commit that records this run. Routing, DRC (103 of 512
windows), LVS, crossings, grid, power and the netlist checks pass.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r24 (routed variant)
     - r25 (final base ``eco``)
   * - Setup at SS
     - -55.5 ps, 29 endpoints
     - met, +2.7 ps (a bank's read valid to lane 2's crossbar gate enable)
   * - Hold at FF
     - -13.9 ps, 14 endpoints
     - met, +1.1 ps (lane 2's walker to its packer)
   * - Slew over 320 ps
     - 73 pins at SS, up to 351.5 ps
     - 6 pins at SS, up to 322.7 ps; 21 at FF, up to 327.1 ps
   * - Port skew at SS
     - 66.6 ps, 39 of 1,337 registers
     - 67.8 ps, 41 of 1,337 registers (``u_grant.desc_q[9]`` latest)
   * - IR drop VDD / VSS
     - 1.02% / 2.06%
     - 0.86% / 1.43% (VSS 10.0 mV at ``clkbuf_4_7_0_core_clk_regs``, 124.3, 157.1 um)
   * - Clock slew at TT
     - 30.3 ps
     - 40.9 ps
   * - Power on the workload
     - 113.1 mW
     - 114.0 mW
   * - Utilization (sign-off, cells and macros)
     - 55.9%
     - 56.2%

The worst VSS drop stays at the same level-4 clock buffer, which the move
took 2.2 um west, to within reach of the last VSS stack of its row: 10.0 mV
against 14.4 mV in r24. Setup and hold are met in both modes at SS, TT and
FF, so the cases that waited on the final layout for gate-level timing
(R3) and shift-mode hold at FF (R9) have their run.

Slew trial on the final base
----------------------------

A stage that swapped the driver of each net over the slew limit for its
SLVT twin in place (no cell moved, no wire changed) was tried on the final
base with sign-off's parasitics, outside ``make signoff``. It swapped three
drivers (``place9945`` ``BUFx10``, ``place10503`` ``BUFx5`` and one bank
read register) and then stopped, as written, because 15 of the 26 pins
were still over the limit: the worst, on the net of ``place9945`` at FF,
is set by the wire rather than the driver. The flow's timer also gave a
worst setup slack of -1,241.5 ps after the swaps with no endpoint counted
as missing, which was not explained. The stage was not kept; the slew
misses stay open in ``signoff/pending``.

B1 respin
---------

``make b1-synth eco-b1`` on the final base used 36 spares (15 for change
A, 21 for change B), freed the 102 nets wired over them and rerouted 192
nets with every other net held, clean in the router's view after its
seventh pass (754, 79, 51, 4, 2, 2 and 0 violations), in 23.5 minutes on
4 threads. ``signoff run
signoff/qmux_b1.toml -D base=eco --record`` gives SIGNOFF FAIL with 24
checks passed. Frozen (placement, clock tree, pins, pin order, outline and
the layers up to V0 unchanged; no cell added, removed, resized or moved),
equiv, rtl, gatesim (24 of 24 B1 runs), LVS, crossings and IR drop (VDD
0.86%, VSS 1.47%) pass. B1 fails on:

- the base's open slew and port skew misses, unchanged;
- setup at SS, -14.5 ps on 2 endpoints of lane 2's packer stage registers
  (``word_read_q[0]`` to ``stage_data_q[11]``): the register's output net
  ``_000172_`` is one of the nets wired over a used spare, and its new
  route added 2.6 fF, 13 ps on that path, where the base met it by 8.4 ps;
- routing: 73 faults of sign-off's routing check (corner spacing 21 on M2,
  42 on M3 and 3 on M4; end-of-line keep-out 3 on M2 and 3 on M4; one M4
  end-of-line spacing), and DRC: 23 corner-spacing markers on M2 and M3 in
  103 of 512 windows, all between rerouted and held wires (run r24: 80 and
  21).

Scan shift passes on all eight chains of the B1 netlist, and so does the
four-state reset check. ``scripts/spare_map.txt`` is written from this B1
database. The GDS XOR of base and B1 (``make gds-xor``)::

  layer          gds  base shapes    b1 shapes  xor shapes
  NWELL         1/0       213413       213413           0
  FIN           2/0      2136750      2136750           0
  GATE          7/0      2188561      2188561           0
  ACTIVE       11/0       513719       513719           0
  V0           18/0      6083963      6083963           0
  SLVT         97/0         5648         5648           0
  LVT          98/0       207765       207765           0
  (10 more layers, each equal)
  GDSXOR PASS: 17 layers below M1 are equal

and ``make gds-xor-bad`` fails it, as it must, on a B1 GDS with one
``SDFHx1`` moved by 0.054 um.

Release runs
------------

Without ``--release``, ``signoff run signoff/qmux.toml -D variant=eco`` with
the same pending list gives SIGNOFF OPEN: 27 checks passed, and clocks and
electrical open under their rows, and ``signoff run signoff/qmux_b1.toml
-D base=eco`` gives SIGNOFF OPEN: 25 checks passed, and routing, drc,
slack, clocks and electrical open under the ``qmux_b1`` rows that this
commit adds.

On the final databases of this run, with ``signoff/pending`` of the
commit that records it (the rows of slack and ir removed):

- ``signoff run signoff/qmux.toml -D variant=eco --release``: SIGNOFF FAIL,
  27 checks passed; failed: clocks, electrical.
- ``signoff run signoff/qmux_b1.toml -D base=eco --release``: SIGNOFF
  FAIL, 25 checks passed; failed: routing, drc, slack, clocks, electrical.

Hand-off views
--------------

``make views VIEWS_VARIANTS=eco`` built the final base's views in 9
minutes, and ``make views-check`` passes on them. ``make views VIEWS_VARIANTS=b1``
built the B1 views in 8 minutes, and ``make views-check`` passes on them
too. Neither set is committed.

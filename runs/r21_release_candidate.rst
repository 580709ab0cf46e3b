r21: strap pitch, scan outputs and the ECO round in make signoff
================================================================

The changes that r18's sign-off called for, in one run at commit 5dd1ed2
(branch merged into main as 196ec7d):

- the M9 straps stand 5.4 um apart for each net instead of 10.8 um, so
  that no rail end in the pair channels lies more than 4.8 um from a stack
  of its net (specification, section IR drop);
- the scan stitch buffers every scan output and keeps the cfg_clk reset
  synchronizer's first stage off the end of the cfg_clk flops, which the
  lockup latch follows;
- ``make signoff`` runs one timing ECO round on sign-off's parasitics of the
  routed variant, and signs off, checks and respins the round's variant
  ``eco``;
- the B1 route session keeps to M2 to M7.

The build folder was empty, and ``make route-grt`` then ``make signoff``
ran in it, the second on the commit above (the first ran at 4d566e8, whose
flow files are the same; the two later commits change only the recipe of
``make signoff``, documents and the B1 route session). Placement, tree and
global route took 26 minutes, with 8 threads and the detailed route on 12.

Global route
------------

The netlist differs from r18's by the eight scan output buffers, and the
placement by the usual spread of a new run. No overflow, 20.2% of the
tracks used, 816,845 um of wire.

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - r18
     - r21
   * - Worst setup slack at SS (ps)
     - +1.0
     - +1.7
   * - Worst hold slack at FF (ps)
     - -2.2 (2 endpoints)
     - -5.1 (2 endpoints)
   * - Hold endpoints before the repair after the tree
     - 3,297
     - 3,530
   * - Hold cells
     - 3,597 (3,147 ``HB4xp67``, 450 ``BUFx2``)
     - 4,520 (3,278 ``HB4xp67``, 1,242 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 56.07%
     - 56.22%
   * - Macro clock advance at FF / SS (ps)
     - 71.3 / 104.5
     - 76.9 / 110.0

The hold repair at global route started from 750 endpoints (r18: 292) and
took 792 more ``BUFx2``. Which part of this comes from the denser grid's
stacks in the global router's capacity, and which from the placement's
spread, was not separated.

Detailed route
--------------

Clean in its eighth pass, in 64.8 minutes at a peak of 38.0 GB, beside a CI
run for its first 16 minutes::

  pass   violations   minutes
  0        30,549       16.0
  1         4,807       20.5
  2         3,978       14.9
  3           179        9.0
  4            26        2.1
  5 to 7    1, 1, 0      2.3

With the flow's extraction of the routed layout, setup misses by 1.0 ps on
one endpoint and hold by 11.2 ps at FF on 60, the DMA intake's input and
staging registers, the grant descriptor and scan inputs among them.

.. image:: r21_final_routing.png
   :alt: Routed layout

.. image:: r21_final_layout.png
   :alt: Cell density of the routed layout (17 of 377 squares of 10 um over 70%)

ECO round
---------

On sign-off's parasitics of the routed variant the round found setup at SS
-13.7 ps on 20 endpoints, hold at FF -11.2 ps on 48 and 134 slew pins over
the limit. It added 82 cells, resized 8 and moved 1, which cleared every
miss on the global routes of the 176 changed nets. The first detailed route
stopped with DRT-1231 on a scan enable pin of a packer register, so the
round took that net's wires off too and routed again.

The second detailed route did not converge in time. Its first pass, over
the whole block, left 1,124 violations after 15.5 minutes at 40 GB, and its
second 654 after 14.1 minutes. The third stopped on DRT-1231 again, on a
scan input of a packer register whose net the round had not touched
(``g_lane[0].u_packer.buffer_entries[1368]``), and the round would then
have begun a third route from its first pass. The round was stopped at
that point, and ``make signoff`` went on as written for a failed round: it signed
off the routed variant ``route`` and is to fail at the end. The router
visits every region of the block for 176 nets and disturbs the wires around
them, so the round needs the B1 route session's approach (every other net
held as fixed wiring) before it can serve, and it does not have it yet.

Sign-off
--------

Two sign-off runs read the routed variant at commit 5dd1ed2: the ``--record``
run of ``make signoff`` and a ``--release`` run beside it, with its own
output folder. In the first, the machine's memory stopped one tile of the
routing check (``openroad exited with -9``), so its ``routing`` is an error
of the run, not of the layout. The release run's routing check, on the same
database, passes. Both give SIGNOFF FAIL, the release run with 25 checks
passed and four failed: ir, slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - r18
     - r21
   * - crossings
     - fails on the cfg_clk synchronizer before the lockup latch
     - passes
   * - electrical, port buffers
     - ``scan_out[1]`` and ``scan_out[2]`` without a buffer
     - passes
   * - electrical, slew
     - 17 pins over at SS, up to 355.7 ps
     - 122 pins over at SS, up to 359.9 ps (no ECO)
   * - ir
     - VDD 2.40%, VSS 2.21%
     - VDD 1.03%, VSS 2.26% (15.8 mV at ``clkload5``, 126.5, 157.1 um)
   * - slack
     - setup +10.4 ps; hold -4.2 ps at FF on 3 endpoints
     - setup -1.0 ps on 1 endpoint (a crossbar gate's enable); hold -11.2 ps
       at FF on 48 endpoints (DMA intake, grant descriptor, scan inputs)
   * - clocks, port skew at SS
     - 50.6 ps, 449 of 1,337 registers outside
     - 57.4 ps, 37 of 1,337 outside (the grant descriptor registers last),
       and now also at TT and FF
   * - routing, drc, lvs, grid
     - pass
     - pass

The straps closed VDD, but the worst VSS drop moved to a tree's dummy load
between the two list macros, at a rail end in the list channel. The timing and
slew misses are those that the ECO round was to repair. The port skew
changed sides: the placement's spread moved the grant descriptor registers
57 ps after the mean, while fewer registers are outside.

The project's scripts on the routed variant: the scan shift passes on all
eight chains (2,454 and 2,455 flops, each ending in its buffer), the
four-state reset check passes, and the target check fails only on
utilization with spares (56.2%). Power is 114.1 mW on the workload.
``runs/signoff.csv`` holds the ``qmux`` figures of the ``--record`` run; its
``qmux_b1`` rows are still r18's.

B1 and views
------------

The B1 respin on this base (``make eco-b1`` in the same ``make signoff``)
made its edits with 15 and 18 spares and then stopped at the route
session's first command: the router's ``-bottom_routing_layer`` option,
added to keep the changed nets below M8, is deprecated in the installed
OpenROAD (DRT-0509). That ended ``make signoff`` there, before the B1
sign-off, its scan shift and reset checks, the GDS XOR and the spare map.
The route session now sets the layers with ``set_routing_layers``, and
``make eco-b1`` was run again on r21's routed variant with that change
(commit 7229a71), outside ``make signoff``. It used the same 15 and 18
spares, and its route session routed the 84 changed nets clean in its third
pass (8.9 minutes at 8.7 GB). A query of the routed wires of those nets
found none on M8, M9 or the vias to them, where the same query on r18's B1
database finds the four nets that sign-off reported there. No B1 sign-off
and no ``--release`` run of ``signoff/qmux_b1.toml`` were made on r21, so
its corner spacing and timing are not known, and the hand-off views were
not built.

Verdict
-------

r21 is not signed off. Of r18's five failures, the crossing, the port
buffers and the VDD drop are closed, and hold, slew, port skew and the VSS
drop remain, with hold and slew larger than in r18 for want of the ECO
round. The next steps are an ECO route that holds the untouched nets, a
clock balance of the port registers, and the list channel's rail ends.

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

ECO round
---------

On sign-off's parasitics of the routed variant the round found setup at SS
-13.7 ps on 20 endpoints, hold at FF -11.2 ps on 48 and 134 slew pins over
the limit. It added 82 cells, resized 8 and moved 1, which cleared every
miss on the global routes of the 176 changed nets. The first detailed route
stopped with DRT-1231 on a scan enable pin of a packer register, so the
round took that net's wires off too and routed again.

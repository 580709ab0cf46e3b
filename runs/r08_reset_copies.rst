r08: registered reset copies at the handshake outputs
=====================================================

After r06, the RTL registers the synchronized core reset once more and
gives each handshake output (grant, DMA and each encoder link) a copy of its
own, which the placer puts at its pins (commit fa95366). The reset tree in
``flow/fanout_trees.tcl`` now starts at the new register. This run rebuilt
everything from synthesis::

   make place-gp
   make floorplan-check
   make place
   make place-timing
   make place-route

Synthesis gave 68,035 cells (63,274 without buffers and ties) and 18,605
flops, and the outline stays at 155.52 x 311.04 um. The trees::

   [INFO FLW-0701] scan_enable tree: 19244 loads, 1022 leaf, 80 middle and 8 top buffers, 0 port gates on the root, 569 chain buffers removed
   [INFO FLW-0701] core_reset tree: 1450 loads, 162 leaf, 22 middle and 7 top buffers, 0 port gates on the root, 43 chain buffers removed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - WNS (ps)
     - -129.5
     - +46.4
   * - TNS (ns)
     - -0.13
     - 0
   * - Worst register to register (ps)
     - +59.6
     - +85.3
   * - Worst output (ps)
     - -129.5
     - +74.8
   * - Worst input (ps)
     - +33.0
     - +46.4
   * - Worst hold (ps)
     - -18.6
     - -18.6
   * - Global route overflow
     - 0
     - 0 (16.7% of tracks used)
   * - Utilization with spares
     - 52.9%
     - 52.9%

Setup is met at placement at the slow corner with the project's
constraints. The closest paths are the ready input of lane 0 (46.4 ps, five
levels into the output stage), the scan enable into lane 2's packer
(46.7 ps) and the walker of lane 2 (85.3 ps, 11 levels)::

   port enc0_ready   g_lane[0].u_packer   3   46.4   5   0
   port scan_en      g_lane[2].u_packer 308   46.7   5   5

The floorplan check passes on the global placement and, with ``--legal``,
on the detailed placement (19 of 19 each).

The CI part (synthesis, floorplan, global placement and the check) took
13:55 on the shared machine: Yosys 2:24, floorplan 1:07 plus 1:00 for
macros, taps and grid, global placement 6:39. The early sign-off, not
repeated here, took 2:20 in r05.

.. image:: r08_layout.png
   :alt: Cell density after detailed placement

.. image:: r08_congestion.png
   :alt: Estimated routing congestion after detailed placement

Not checked
-----------

Hold still misses by 18.6 ps on the macro inputs with ideal clocks, which
the early macro clock is meant to cover. The clock tree, hold repair,
detailed routing, DRC and IR drop were not run.

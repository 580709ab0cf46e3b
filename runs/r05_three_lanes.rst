r05: three lanes, the whole flow from a clean build
====================================================

The RTL now sets LANES = 3 (commit b093933 and the working tree of 18:09),
and ``flow/config.mk`` holds its outline, 155.52 x 311.04 um. This run
starts from an empty ``build/flow`` and runs the targets in the order CI
uses, then the rest of placement::

   make synth
   make place-gp
   make floorplan-check
   signoff run signoff/qmux.toml -j 8 --early build/flow/r05_gp.odb --out build/flow/signoff_early
   make place
   make place-timing

Synthesis gave 67,547 cells (62,794 without buffers and ties) and 18,599
flops, and ``flow/outline.py`` 155.07 um, rounded to 155.52 um.

CI part
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make synth``
     - 3:53
     - Yosys 2:27, then the scan swap and the database
   * - ``make place-gp``
     - 11:22
     - floorplan 2:24, global placement 7:18
   * - ``make floorplan-check``
     - 0:08
     - 19 passed, 0 failed
   * - ``signoff run --early``
     - 2:20
     - SIGNOFF PARTIAL, 5 passed

That is 17:43 on the shared machine, where the placer averaged 1.6 of its 8
threads. The check's figures::

   PASS  utilization with spares: 52.6% of the core, want 50 to 54%
   PASS  lane order on the east edge: lanes [0, 1, 2], lane 0 northmost, lanes 0 and 1 north, the rest south
   PASS  spare share: 261 groups, 399.6 of 11516.7 um2 (3.47%), want at least 3.0%
   PASS  flop to spare distance: largest 17.8 um (g_lane[1].u_packer.stage_data_q[17]$_DFF_P_), want at most 25.0 um

The spare grid came out at 11.85 um, with three extra groups at flops that
it did not reach.

Timing at placement
-------------------

::

   worst slack max -38.6
   tns max -1296.9
   worst slack min -18.6

The scan enable tree worked as in r04: no scan enable path to a core
register is among the 400 worst. All 103 failing endpoints now start at the core reset
synchronizer. The resizer had built the reset as one more chain: seven
buffers from the synchronizer to the inverter that makes the active-high
reset, then four more, 13 levels in all::

   u_reset_sync   g_lane[0].u_packer   260   -38.6   13   12
   u_reset_sync   g_lane[2].u_packer   306    -9.0   13   12
   u_reset_sync   port enc1_valid        1    -5.4    6    5

Register-to-register paths that do not start at the reset all meet.

.. image:: r05_layout.png
   :alt: Cell density after detailed placement

.. image:: r05_congestion.png
   :alt: Estimated routing congestion after detailed placement

r06 builds the reset as a tree too.

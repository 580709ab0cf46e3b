r02: first placement of the full design
========================================

The r01 netlist (LANES = 4) was taken through detailed placement on the
165.24 x 330.48 um outline. The constraints file had not landed yet, so the
run read a stand-in SDC under ``build/`` with the same clocks, uncertainty,
5% derates and port budgets, but without the 10% macro derate and with the
port delays counted from the ideal clock. The figures below are therefore
only a first look, and they rest on the typical-only macro model, so they
are estimates.

Command::

   make place SDC_FILE=build/flow/private/qmux_flow.sdc

Floorplan
---------

The macros, pins, grid, taps and scan flops came out as planned. The
floorplan check passed everything except the spare reach (see below)::

   PASS  utilization with spares: 52.3% of the core, want 50 to 54%
   PASS  bank pins face the pair channels: 8 banks in 4 facing pairs
   PASS  control pins face the central channel: 10 macros
   PASS  lane order on the east edge: lanes [0, 1, 2, 3], lane 0 northmost, ...
   PASS  spare share: 335 groups, 512.9 of 14531.2 um2 (3.53%), want at least 3.0%
   FAIL  flop to spare distance: largest 31.1 um (g_lane[1].u_walker.follow_q[47]$_DFF_P_), want at most 25.0 um

.. image:: r02_layout.png
   :alt: Cell density after detailed placement

Spare reach
-----------

The failing flop sits in the 7.5 um channel between bank 3 and list macro 0.
The spare grid (10.77 um) drops every point that falls on a macro, and no
point fell into that channel, so the nearest group was 31 um away. The spare
script now adds a group at every flop that no group reaches within 20 um,
which leaves 5 um for legalization. It is in use from r03.

Timing at placement
-------------------

Clocks are ideal and no timing repair has run yet at this stage::

   worst slack max -359.9
   tns max -278413.7
   worst slack min -18.6

All of the worst 400 setup endpoints are paths from ``scan_en`` to the SE
pins, which the 40% scan port budget leaves 566 ps to reach. The resizer
built the ``scan_en`` net (about 24,000 SE pins) with up to 14 buffers in series. The
first failure that is not scan is ``core_rst`` to ``enc3_valid`` (-94.2 ps),
where the synchronized reset gates the handshake output through the reset's
own buffer tree. Register-to-register paths all meet::

   Startpoint: g_lane[3].u_packer.step_read_q[1]$_SDFFE_PN0P_
   Endpoint: g_lane[3].u_packer.stage_last_q$_SDFFE_PN0P_
            33.0   slack (MET)

``flow/triage.py`` on the register-to-register report shows the packers
first (33 to 134 ps, 10 to 15 levels), then the packers' and walkers' paths
into ``u_regs`` (78 to 111 ps, 14 to 15 levels). The request loop (walker
request register, arbiters, next request) keeps 109 ps.

Congestion
----------

The placer's estimate settled at a weighted congestion of 1.09, with 2.0% of
the tiles over capacity::

   [INFO GPL-0042] Number of overflowed tiles: 3374 (2.02%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0931

The map shows one hot spot, where the west pair channel meets the central
channel. The walkers' requests and the DMA staging meet there.

.. image:: r02_congestion.png
   :alt: Estimated routing congestion after detailed placement

Run time
--------

On 8 threads of a machine shared with other jobs (the placer got 1.6 cores
on average):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 3:57
   * - Floorplan (with macros, taps and grid)
     - 4:43
   * - Global placement
     - 17:22
   * - Resizing and detailed placement
     - 3:21

The global placement is far over the CI budget. Its routability mode reran
the placer from snapshots 15 times without bringing the estimate under its
target, and the initial placement spent 20 rounds where 5 settle it. r03
turns the routability mode off and stops the initial placement after 5
rounds.

Not checked
-----------

Hold is not repaired at placement, and the clock tree, routing, DRC and IR
drop are not part of this run.

r09: scan chains, clock tree and the first route
================================================

This is the first run past placement, on the RTL of commit fa95366 (the core
reset registered once more, with its own copies for the handshake outputs).
It builds in the variant ``route`` with the back-end settings in
``flow/backend_config.mk``. The variant took the global placement of
``base`` (19:44), on which ``flow/post_global_place.tcl`` had already run,
and ``flow/scan_stitch.tcl`` was applied to it by itself. ``make route``
runs both hooks in the one step. Resizing, detailed placement and the clock
tree ran with 4 threads, because another run shared the machine, and global
and detailed routing with 8.

Scan chains
-----------

``flow/scan_stitch.tcl`` orders the 19,123 scan flops (518 of them spares)
along 5 um strips from the north edge, west to east and back, and cuts the
order into eight chains. The 82 cfg_clk flops stay together inside chain 0,
so that one lockup latch serves and every scan port meets a core_clk flop.
No chain ends on a synchronizer's first stage. The order is written to
``scan_chains.txt`` in the variant's results folder::

   [INFO FLW-0803] scan chain 0: 2391 flops, tail g_lane\[0\].u_packer.stage_data_q\[38\]$_DFF_P_
   [INFO FLW-0803] scan chain 7: 2390 flops, tail spare_220_flop_b
   [INFO FLW-0805] stitched 19123 flops into 8 chains with 82 cfg_clk flops and 1 lockup latch, removed 307 ties

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Crossings
   * - 0, 1, 2
     - 2,391
     - chain 0: core_clk to cfg_clk at position 4, cfg_clk to core_clk
       through ``scan_lockup_0`` (``DLLx1_ASAP7_75t_L``) at position 86
   * - 3 to 7
     - 2,390
     - none

The ties of ``scan_out`` and the local ties that fed only SI pins (307 in
all) were removed, and each ``scan_out`` port is driven by its chain's tail.

Clock tree
----------

Before the tree, ``flow/cts_macros.tcl`` takes the ten macro clock pins off
``core_clk`` and sets the clock wire estimate to M5. The tree is built from
``BUFx12f`` alone. ``flow/post_cts.tcl`` then hangs the macros on a branch of
their own (one ``BUFx12f`` for each bank row and one ``BUFx4f`` beside each
macro, fed from the clock port's net), reads the constraints again with
propagated clocks and repairs setup, then hold.

Two problems were found on the way:

1. In the first attempt the setup repair stalled on ``scan_en``. The input
   delay is counted from the mean register arrival (395 ps after the tree),
   so ``scan_en`` arrives at 772 ps and has about 110 ps to cross the die::

      Startpoint: scan_en (input port clocked by core_clk)
      Endpoint: u_cfg_bridge.reg_wdata[17]$_DFFE_PP_
       377.2  772.3 v input external delay
      1036.7   data arrival time
       -150.7   slack (VIOLATED)

   ``scan_en`` changes only while both clocks run at the shift period, so
   the flow now times its setup at 10 ns (hold keeps the clock relation).
   Setup repair then had 3 endpoints to work on and took 72 s.

2. A single ``BUFx16f`` at the centre of the bank field clocked the macros
   after their issue registers at FF, because the long wires to the macro
   clock pins (25 fF each) do not speed up from SS to FF. The row and
   macro buffers fixed that.

.. list-table::
   :header-rows: 1

   * - Macro clock at FF (placement estimate)
     - One buffer
     - Row and macro buffers
   * - Macro clock pin (ps)
     - 299.8
     - 128.1
   * - Issue register clock pin (ps)
     - 267.8
     - 205.3
   * - Worst hold on a macro input (ps)
     - -44.0
     - +64.2

At SS the macros are clocked 117 ps before their issue registers
(202.3 against 319.8 ps). The macro inputs therefore pass hold with the
20 ps margin at both corners, and no hold buffer was needed on them
(``qmux_4_cts_macro_hold.txt``).

Hold repair found 19,735 endpoints within the 20 ps margin and stopped
short of the margin after 477 s::

   [INFO RSZ-0046] Found 19735 endpoints with hold violations.
       final |       0 |    6664 |            0 |    +5.9% | -73.601 | -23033.260 | spare_25_flop_a/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6664 hold buffers.

The database then holds 20,379 ``BUFx2`` cells named ``hold*``, against the
3,000 that the outline budgets. With them and the tree, the standard-cell
area grew from 11,630 to 13,937 um2 (+19.8%) and the utilization from 52.9%
to 57.8%.

Global route
------------

Global routing on M2 to M7 has no overflow and uses 19.8% of the tracks
(M3 32.4%, M2 26.6%). The estimate is highest in the west pair channel of
each bank row and along the central channel.

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - SS
     - FF
   * - Worst setup slack (ps)
     - -31.0
     - +104.8
   * - Setup TNS (ns)
     - -0.22
     - 0
   * - Worst hold slack (ps)
     - -85.9
     - -86.0
   * - Hold TNS (ns)
     - -34.18
     - -28.53

18 endpoints miss setup. The worst are the output clock gates' enables of
the packers (``g_lane[0].u_packer.u_out_gate.gate/ENA``, -31.0 ps), whose
gates are clocked about 100 ps ahead of the registers they feed from.

2,647 endpoints miss hold: 1,502 SI pins (186 of them on spare flops) and
1,145 D pins, of which 882 are bank read registers. Both come from the
tree. The tree builder puts the 121 clock gates on a tree of their own and
balances it against the free registers coarsely, so the gated branches
arrive up to about 100 ps apart from the free ones. A chain step between
the two kinds then needs a hold buffer. The bank read registers sit on the
gated ``read_clk`` branches, so at SS, where the typical-only macro does not
slow down, the macro's early clock meets a late read register::

   Startpoint: g_bank[2].u_bank.u_sram.u_sram
   Endpoint: g_bank[2].u_bank.read_data[105]$_DFF_P_/D  (SS)   -85.9 ps

The ten ``max slew`` misses (up to 25 ps over 320 ps) are on flop outputs
that now also drive a chain's SI pin across the die.

.. image:: r09_congestion.png
   :alt: Estimated routing congestion after global routing

.. image:: r09_layout.png
   :alt: Cell density after global routing

Detailed route
--------------

Detailed routing started from the global route with 8 threads. Pin access
alone took about 13 minutes, as it had in the global route step, and the
first pass of the router then covered 10% of the die every 3 to 4 minutes::

       Completing 60% with 10270 violations.
       elapsed time = 00:26:35, memory = 27833.90 (MB).
       Completing 80% with 14514 violations.
       elapsed time = 00:41:10, memory = 30144.47 (MB).

The run was stopped there, at 80% of the first pass, because the time set
for it had run out. No routed database, fill or GDS was written, so the
stage reached is the global route. At this rate the first pass alone takes
about 50 minutes and needs about 30 GB.

Open
----

The run was not rerun from a clean checkout with ``make route``, and
``make gds`` has not reached its end. Hold at
both corners is the next work: balance the gated branches of the tree
against the free registers, repair hold again on the global route, and cut
the macro advance at SS against the read registers' hold. The scan
exceptions of ``constraints/qmux_scan.sdc`` are read by the flow only, not
yet by the functional mode. IR drop, DRC and LVS were not run. With one
flop's clock pin moved to a floating net, the stitcher stops as it must
(``FLW-0801 spare_0_flop_b is clocked from '', not core_clk or cfg_clk``).

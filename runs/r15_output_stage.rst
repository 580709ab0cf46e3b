r15: two-register output stage
==============================

The first run on the RTL of commit 5ce650c, whose packers have an output
stage of two beat registers and a head select (design review L3), with the
floorplan of run r14 (``make route-grt BACKEND_VARIANT=r15``, flow files of
commit 20a0f8c, plus the encoder output section of the timing step's ready
report, ``flow/route_timing.tcl``). Every step ran on 8 threads. From
synthesis to the end of global route it took 60 minutes on an otherwise
idle machine (pin access 12.6 minutes, the repair at global route 13.4).
Synthesis gave 68,745 cells (r11: 68,409).

Clock tree
----------

The trunk took three buffers, for a macro clock advance of 77.1 ps at FF
and 124.5 ps at SS. The bank read registers followed their macros by up to
306.4 ps at SS (r14: 267.7). Before the repair after the tree, 162
endpoints missed setup, the worst on ``enc2_valid`` (-53.7 ps), and the
repair met them all. Hold missed on 4,634 endpoints, by up to 121.7 ps on
bank read data (r13: 3,725), and the repair left -11.9 ps on lane 2's head
select, which takes the ready.

Global route
------------

No overflow, 20.4% of the tracks used and 837,107 um of wire on 78,132 nets.
The repair at global route stopped at -4.4 ps on 25 of lane 2's output
ports. With the global routes' parasitics (``qmux_5_1_grt_summary.txt``,
``qmux_5_1_grt_ready.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - Worst setup slack at SS (ps)
     - +0.9
     - -17.9 (76 endpoints, lane 2's link outputs)
   * - Worst hold slack at FF (ps)
     - -9.0 (1 endpoint)
     - +2.9
   * - Ready paths, setup at SS with the flow's 25 ps (lanes 0, 1, 2)
     - +0.9, +5.6, +1.65 (on the load enables, without the 25 ps)
     - +2.4, +0.9, +1.0 (on the five flops)
   * - Hold cells
     - 4,316 (3,450 ``HB4xp67``, 866 ``BUFx2``)
     - 5,508 (4,396 ``HB4xp67``, 1,112 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 55.65%
     - 56.47%
   * - Read registers after their macro, FF / SS (ps)
     - 204 / 286
     - 242.9 / 359.3
   * - 10 um squares over 70% cell area
     - 18 of 379
     - 20 of 377

The ready now reaches five flops a lane, and its paths meet the
specification's budget with about 26 ps to spare on the flow's estimate.
The new worst path runs from lane 2's head select to its link outputs::

  498.0 ^ g_lane[2].u_packer.out_head_q$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   72.8  570.8 v g_lane[2].u_packer.out_head_q$_SDFFE_PP0P_/QN
   28.4  599.2 v place9378/Y (BUFx6f_ASAP7_75t_SL)
   38.8  638.0 v place9376/Y (BUFx16f_ASAP7_75t_SL)
   88.9  726.9 v _082781_/Y (AND2x4_ASAP7_75t_SL)
   21.6  748.5 ^ _082782_/Y (AOI21x1_ASAP7_75t_L)
   32.5  781.0 ^ output828/Y (BUFx2_ASAP7_75t_SL)
         781.8   data arrival time
        -613.0   output external delay (required 763.9)
         -17.9   slack (VIOLATED)

The single head select drives all 158 selects of its lane through a buffer
tree, which with the select took 284 ps from a launching edge 36 ps after
the budget's reference register. In the next run the select is kept in
eight copies, each beside its 20 output bits.

The hold cells grew by 1,192 over r13, nearly all on bank read data: the
read registers behind their gates followed the macros by up to 359 ps at
SS, against the macros' clock-to-output of about 196 ps with its early
derate, and the repair inserted delay cells on every bit. The next run
hangs each bank's read gate on its macro's clock buffer
(``flow/post_cts.tcl``).

The register map (``qmux_5_1_grt_modules.png``) shows lane 2's packer in
the east half of the south strip and in the central channel, lane 0 at the
top of the north strip and lane 1 below it and east of the north bank row.
The west half of the south strip and the north-west corner still hold
almost no cells.

.. image:: r15_grt_layout.png
   :alt: Cell density after global routing

.. image:: r15_grt_congestion.png
   :alt: Estimated routing congestion after global routing

.. image:: r15_grt_modules.png
   :alt: Registers coloured by module after global routing

Verdict
-------

Not routed. r15 is worse than r13 on setup, hold cells and utilization, so
the detailed route was not started. It decided the two changes of run r16.

r16: head select copies and read gates on the macro branch
==========================================================

Two changes against run r15, from synthesis (``make route-grt
BACKEND_VARIANT=r16``, commit 329188d, 8 threads): the head select kept in
eight copies, each selecting about 20 of a lane's 158 output bits, and each
bank's read gate connected to its macro's clock buffer after the tree
(``flow/post_cts.tcl``). From synthesis to the end of global route it took
about 95 minutes, 50 of them in the hold repair at global route.

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - r13
     - r15
     - r16
   * - Worst setup slack at SS (ps)
     - +0.9
     - -17.9
     - -0.3 (2 endpoints, ready paths of lane 2)
   * - Worst hold slack at FF (ps)
     - -9.0
     - +2.9
     - -14.0 (12 endpoints)
   * - Encoder outputs, setup at SS (lanes 0, 1, 2)
     - n/a
     - -17.9 on lane 2
     - +33.0, +25.1, +0.7
   * - Hold cells
     - 4,316
     - 5,508
     - 6,685 (4,068 ``HB4xp67``, 2,617 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 55.65%
     - 56.47%
     - 56.68%
   * - Read registers after their macro, FF / SS (ps)
     - 204 / 286
     - 242.9 / 359.3
     - 163.4 / 233.7
   * - 10 um squares over 70% cell area
     - 18 of 379
     - 20 of 377
     - 29 of 377

The copies cured the link outputs: lane 2's worst output path went from
-17.9 to +0.7 ps. Moving the read gates shortened the read registers' lag
by about 125 ps at SS, but the hold cells grew by another 1,177 and the
hold repair at global route took 50 minutes, stopping at -48.3 ps for most
of that time on the scan input of a crossbar register::

  150.4 ^ g_bank[1].u_bank.u_read_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
  165.1 ^ clkbuf_0_g_bank[1].u_bank.read_clk/Y (BUFx12f_ASAP7_75t_L)
  182.8 ^ clkbuf_3_2_0_g_bank[1].u_bank.read_clk/Y (BUFx12f_ASAP7_75t_L)
  ...
  endpoint u_xbar.g_lane[1].word_q[112]$_DFF_P_

A map of the placement showed why: the placer had put every bank's read
registers, the south row's too, 140 to 240 um up the die beside the
crossbar registers, so the read data crossed the bank field before its
register, and the paths from the read registers, now clocked earlier, to
the crossbar registers beside them were short. The tree builder had also
given each read gate's branch 32 or 33 buffers (``-balance_levels``),
which kept the registers 201 ps behind their macro at SS after the tree.

A probe from r16's placement (variant ``r16t``, stopped at global route)
rebuilt each read gate's branch with one buffer per 32 registers: with the
registers spread over 100 um the gate's own delay rose to 109 ps at FF and
the lag to 309.5 ps at SS, which was worse.

.. image:: r16_grt_layout.png
   :alt: Cell density after global routing

Verdict
-------

Not routed: worse than r13 on hold cells, utilization and the dense
squares. It led to run r17, which holds each bank's read registers in a
column beside its read pins while the placer runs, and rebuilds each read
gate's branch there.

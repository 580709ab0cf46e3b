r14: strips by lane count
=========================

The floorplan change for design review L1 to L4, on the frozen RTL of commit
63e64e9: the lane strips split by the lanes they hold (south 38.07 um for
lane 2, north 76.38 um for lanes 0 and 1), each lane's encoder pins beside
its own strip, the macro clock branch built from the register tree's
buffer with a trunk in the central channel, the gated branches balanced by
level, the DMA data repeaters and the flow's 25 ps ready margin. The change
was reviewed before its run (design review FP1).

A first run at commit 4bd902d was stopped during the repair at global
route, where the ready paths stayed at -35.7 to -38.8 ps with the flow's
margin. The figures below come from the run repeated at commit 20a0f8c
(which adds the DMA repeaters' split at each bank row) as
``make route-grt BACKEND_VARIANT=r14``, in a separate checkout on 8
threads, with the repair at global route on 6. Synthesis to the end of
global route took 81 minutes, beside run r15.

Clock tree and global route
---------------------------

The trunk took two buffers, for an advance of 80.3 ps at FF and 117.2 ps at
SS. The read registers followed their macros by up to 267.7 ps at SS.
Before the repair after the tree, 503 endpoints missed setup, all on the
ready paths, and 3,346 missed hold (r13: 3,725). Global route: no overflow,
20.2% of the tracks used, 826,553 um of wire on 76,709 nets.

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - r13
     - r14
   * - Worst setup slack at SS (ps)
     - +0.9
     - -32.4 (489 endpoints, with the flow's 25 ps on the ready)
   * - Ready paths, setup at SS with the flow's 25 ps (lanes 0, 1, 2)
     - +0.9, +5.6, +1.65 (without the 25 ps)
     - -23.9, -31.8, -32.4
   * - Worst hold slack at FF / SS (ps)
     - -9.0 / +3.1
     - +7.8 / -2.0
   * - Hold cells
     - 4,316 (3,450 ``HB4xp67``, 866 ``BUFx2``)
     - 5,158 (3,451 ``HB4xp67``, 1,707 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 55.65%
     - 55.93%
   * - Read registers after their macro, FF / SS (ps)
     - 204 / 286
     - 179.6 / 286.4
   * - 10 um squares over 70% cell area
     - 18 of 379
     - 26 of 377

The ready paths fail with each lane's output register beside its pins: the
ready still reaches about 158 load enables a lane through a buffer tree,
and the hold repair put delay on the short ready paths, because the
registers are clocked after the budget's reference at FF (design review
L3). The strips moved lane 2's packer into the south strip's east half,
but the west half of the south strip and the north-west corner still hold
almost no cells, and the squares over 70% grew.

.. image:: r14_grt_layout.png
   :alt: Cell density after global routing

.. image:: r14_grt_congestion.png
   :alt: Estimated routing congestion after global routing

.. image:: r14_grt_modules.png
   :alt: Registers coloured by module after global routing

Verdict
-------

Not routed in full: r14 is worse than r13 on setup, hold cells and the
dense squares. It showed that placement alone does not close the ready
paths, which led to the output stage of two registers (run r15). Its
global-route database was finished without a detailed route, as variant
``r14dev``, only to try the B1 scripts; no figure of the project comes from
it.

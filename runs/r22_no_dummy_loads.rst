r22: clock tree without dummy loads
===================================

Run r21's sign-off found the worst VSS drop, 15.8 mV (2.26%), at
``clkload5``, a ``BUFx12f`` that drives nothing. The tree builder had put it
beside the level-4 buffer ``clkbuf_4_7_0_core_clk_regs`` at the east end of
a rail in the 7.5 um channel between bank 3 and the first list macro. The
VSS strap over that channel stands 3.8 um west of the pair, the VDD strap
1.1 um, so VSS took twice VDD's drop there (7.2 mV). The next worst VSS
drop, 8.2 mV (1.17%), is at another level-4 buffer in the same column. The
builder had added 1,464 such dummy loads to balance its branches, from
``INVx1`` to ``CKINVDCx20`` and ``BUFx12f``.

This run repeats the tree and the global route from r21's placement
(commit 0b74d81, 8 threads) with ``clock_tree_synthesis
-dont_use_dummy_load``, and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - r21
     - r22
   * - Worst setup slack at SS (ps)
     - +1.7
     - +0.7
   * - Worst hold slack at FF (ps)
     - -5.1 (2 endpoints)
     - +4.8
   * - Hold endpoints before the repair after the tree
     - 3,530
     - 3,293
   * - Hold endpoints before the repair at global route
     - 750
     - 375
   * - Hold cells
     - 4,520 (3,278 ``HB4xp67``, 1,242 ``BUFx2``)
     - 3,801 (3,230 ``HB4xp67``, 571 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 56.22%
     - 55.87%
   * - Macro clock advance at FF / SS (ps)
     - 76.9 / 110.0
     - 85.3 / 130.2
   * - Port registers' clock from their mean at SS (ps)
     - -140.2 to +71.3
     - -128.9 to +81.1

The last row is the flow's estimate at global route, which reads the clock
wires far slower than the extraction does (r21's sign-off found the latest
port register 57.4 ps after the mean at SS). Every other figure is
better or level, so the setting goes into the next full run, r24. The IR
drop of a layout without dummy loads is read there, since this run was not
routed.

The hold cells by what they drive, on this run's global route: about 1,300
on scan inputs (524 on the packers' buffer entries), 480 on input port
buffers and 200 on the DMA input registers, and about 1,300 on gate inputs
of the logic. Utilization stays over the specification's window of 50 to
54% with them.

r07: global placement without the timing mode
=============================================

CI runs synthesis, floorplan and global placement, and r05 took 17:43 for
that part, against a budget of about 15 minutes. Global placement was the
largest step (7:18), most of it in the placer's two timing rounds, each of
which buffers the whole netlist and times it. This run repeated placement
from the r05 floorplan with the timing mode off, to see what that time buys::

   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=notd GPL_TIMING_DRIVEN=0 do-place
   make place-timing FLOW_VARIANT=notd

Everything else, the fan-out trees included, is as in r06.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (timing mode)
     - r07 (no timing mode)
   * - Global placement step
     - 7:18
     - 2:32
   * - WNS (ps)
     - -129.5
     - -130.4
   * - TNS (ns)
     - -0.13
     - -0.22
   * - Failing endpoints
     - 1
     - 6
   * - Worst register to register (ps)
     - +59.6
     - +17.9
   * - Worst encoder ready input (ps)
     - +33.0
     - -55.9
   * - Utilization with spares
     - 52.9%
     - 52.8%

The floorplan check passes on this global placement too (19 of 19). It first
timed out here, since the scan enable was still one net of 19,000 pins and
the check traced it once for every flop. It now traces each net once.

Without the timing mode the encoder ready inputs fail, because the 35%
of the cycle left to them must reach every output-stage register of the lane, and the
packers' registers pull apart::

   port enc0_ready   g_lane[0].u_packer   9   -55.9   2   0
   port enc2_ready   g_lane[2].u_packer   9   -29.3   5   4

Decision
--------

The flow keeps the timing mode, since it is worth 40 ps on the register
paths and closes the ready inputs. CI judges only the floorplan, the taps
and the constraints on the global placement, so it can run that part with
``GPL_TIMING_DRIVEN=0`` in a variant of its own
(``make place-gp floorplan-check FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0``),
which saves about 4:45 on this machine. Its database then differs from the
one that ``make place`` continues from.

.. image:: r07_layout.png
   :alt: Cell density after detailed placement without the timing mode

.. image:: r07_congestion.png
   :alt: Estimated routing congestion after detailed placement without the timing mode

Not checked
-----------

The run was not routed, and the early sign-off was not repeated on it.

r04: a tree for the scan enable
================================

r03 missed setup by up to 503 ps on the scan enable alone. The resizer had
strung its 24,295 loads (23,469 scan flops, 672 spare flops, 150 clock
gates and the rest) along chains of ``wire`` and ``load_slew`` buffers, up
to 18 deep, each 40 to 100 ps. The scan port budget (40%) leaves 566 ps
from the pin to every SE pin.

A new script (now part of ``flow/fanout_trees.tcl``) runs ahead of the
resizer (``PRE_RESIZE_TCL``). It removes the chain, groups the loads into 10 um
tiles of at most 24 behind a ``BUFx4f``, groups those into 40 um tiles of at
most 16 behind a ``BUFx12f``, and drives those from ``BUFx16f`` buffers, one
for each tile of a quarter of the core height. The resizer then only adds
repeaters on the long top wires::

   [INFO FLW-0701] scan enable tree: 24295 loads, 1268 leaf, 102 middle and 8 top buffers, 786 chain buffers removed
   [INFO RSZ-0038] Inserted 9 buffers in 4 nets.

This run reused the r03 global placement and repeated only resizing and
detailed placement::

   make -f $FLOW_HOME/Makefile ... do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
   make place-timing

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - WNS, all paths (ps)
     - -503.4
     - -57.9
   * - TNS (ns)
     - -371.1
     - -0.1
   * - Worst scan enable path (ps)
     - -503.4
     - +33.9
   * - Worst register to register (ps)
     - +80.4
     - +77.9
   * - Failing endpoints
     - 400 or more
     - 2
   * - Utilization with spares
     - 52.7%
     - 52.9%

The floorplan check passes on the detailed placement with ``--legal`` (19
of 19; largest flop-to-spare distance 16.5 um).

Remaining failures
------------------

Only the handshake gating of lanes 2 and 3 fails. The synchronized core
reset leaves the synchronizer by the north pins and reaches the south-east
output stage through three buffers of the reset tree, and the last gate is a
``NOR2x1``::

   Startpoint: u_reset_sync.core_chain.q$_DFF_P_
   Endpoint: enc2_valid (output port clocked by core_clk)
        8   31.6   74.1  215.7 ^ place10560/Y (BUFx5_ASAP7_75t_L)
        2    6.1   89.6  305.3 v _144276_/Y (NOR2x1_ASAP7_75t_L)
        1    5.7   53.8  359.1 v output886/Y (BUFx2_ASAP7_75t_L)
                             -57.9   slack (VIOLATED)

The path has five levels, four of them buffers, so it is a placement path
and not logic depth. Timing repair after the clock tree is expected to size
the gate and split the branch off the reset tree. If that is not enough, a
copy of the synchronizer's second stage for each lane's output stage, placed
at its pins, would remove the reset tree from the path. That is an RTL
change in ``qmux_reset_sync`` and has not been made.

.. image:: r04_layout.png
   :alt: Cell density after detailed placement

.. image:: r04_congestion.png
   :alt: Estimated routing congestion after detailed placement

Not checked
-----------

Hold (-18.6 ps before repair) and the clock tree are left to the next stage.
No global route was run on this placement, since only buffers on one net
changed from r03.

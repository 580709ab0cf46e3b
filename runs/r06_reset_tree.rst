r06: a tree for the core reset
==============================

In r05 every failing endpoint started at the core reset synchronizer, whose
loads the resizer had strung along buffer chains 12 deep. The fan-out tree
script (``flow/fanout_trees.tcl``, run before resizing) now builds the
core reset the same way as the scan enable, in two parts: the synchronizer's
own net (391 loads) and the net of the inverter that synthesis put behind it
for the active-high reset (1,295 loads). The gates of the handshake outputs
(``encN_valid``, ``dma_ready``, ``grant_ready``) stay on the root net,
since the output budgets leave no room for the tree's three levels::

   [INFO FLW-0701] core_reset tree: 391 loads, 62 leaf, 19 middle and 7 top buffers, 5 port gates on the root, 26 chain buffers removed
   [INFO FLW-0701] core_reset_inverted_0 tree: 1295 loads, 135 leaf, 20 middle and 7 top buffers, 0 port gates on the root, 42 chain buffers removed

The run reused the r05 global placement and repeated resizing (1:22) and
detailed placement (1:41). A first version put the port gates into the tree
as well, and ``enc2_valid`` then missed by 146.4 ps behind two stacked trees.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - WNS (ps)
     - -38.6
     - -129.5
   * - TNS (ns)
     - -1.30
     - -0.13
   * - Failing endpoints
     - 103
     - 1
   * - Worst register to register (ps)
     - -38.6
     - +59.6
   * - Global route overflow
     - not run
     - 0 (16.7% of tracks used)
   * - Utilization with spares
     - 52.8%
     - 52.9%

The floorplan check passes on the detailed placement (19 of 19 with
``--legal``).

The one failing endpoint
------------------------

``enc2_valid`` misses by 129.5 ps. Its gate is in the lane 2 output stage at
the south-east pins, 250 um (Manhattan) from the reset synchronizer, which
sits by the reset pin on the north edge. Six repeaters carry the reset over
that distance, and the 65% output budget leaves 302 ps inside the block::

   u_reset_sync.core_chain.q$_DFF_P_   SDFHx1   108.8   at ( 92, 293)
   wire9993 ... load_slew9988          BUFx6f   309.1   six repeaters
   _110319_                            NOR2x1   345.6   at (126, 105)
   output885                           BUFx2    395.9
   enc2_valid                                   431.6

The wire alone takes about 200 ps, so no tree or sizing can close this path
with one synchronizer for the whole block. It is an RTL matter: each lane's
output stage needs its own copy of the synchronizer's second stage, placed
at its pins, fed from the shared first stage. r05 came within 1.6 ps on this
path only because the chain happened to reach lane 2 early, at the cost of
the 103 register endpoints.

.. image:: r06_layout.png
   :alt: Cell density after detailed placement

.. image:: r06_congestion.png
   :alt: Estimated routing congestion after detailed placement

Hold
----

Hold is not repaired at placement. With ideal clocks, the 100 worst hold
endpoints are the macro inputs, each fed straight from its issue register,
against the macros' 50 ps hold::

   -18.6 ps   1 levels  g_bank[6].u_bank.issue_data_q[33]$_DFF_P_/QN -> g_bank[6].u_bank.u_sram.u_sram/wd_in[33]

The early macro clock (Quetzal-MUX specification, section Macro clocking)
is set at clock tree synthesis and is meant to cover these.

Not checked
-----------

The clock tree, hold repair, detailed routing, DRC and IR drop are outside
this stage and were not run.

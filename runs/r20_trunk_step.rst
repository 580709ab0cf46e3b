r20: encoder pins on three edges with a finer trunk step
========================================================

Run r19 again (``r19_pin_edges.diff`` applied to commit ef4272c), with one
more change to the macro clock trunk (``r20_trunk_step.diff``, in
``flow/post_cts.tcl``). In r19 the trunk stopped at two ``BUFx12f``
buffers, 82.3 ps of advance at FF, because a third would have taken it to
about 72 ps, below the flow's 75 ps floor. Any further trunk buffer costs
9.6 ps or more at FF, so the change instead tries each smaller ``BUF`` in
place of the last trunk buffer and keeps the one that leaves the least
advance at or above the floor. It chose ``BUFx3`` (``FLW-0830``: 75.6 ps at
FF at the tree step). The run used 3 threads beside run r18's route and sign-off, to
the end of global-route timing (29 minutes). The floorplan check with the
r19 rules passed on its global placement. No detailed route was made.

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - r17
     - r19
     - r20
   * - Worst setup slack at SS (ps)
     - +1.0
     - +0.8
     - +1.0
   * - Worst hold slack at FF (ps)
     - -2.2 (2 endpoints)
     - +1.4
     - -0.4 (1 endpoint, a scan step)
   * - Hold cells
     - 3,597
     - 4,522
     - 4,254 (3,974 ``HB4xp67``, 280 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 56.07%
     - 56.38%
     - 56.32%
   * - Macro clock advance at FF / SS, tree step (ps)
     - 75.5 / 111.8
     - 82.3 / 131.9
     - 75.6 / 115.1
   * - Macro clock advance at FF / SS, global route (ps)
     - 71.3 / 104.5
     - 85.8 / 136.7
     - 80.3 / 124.9
   * - Hold endpoints before the repair after the tree
     - 3,297
     - 4,923
     - 4,898
   * - 10 um squares over 70% cell area
     - 19 of 377
     - 17 of 377
     - 15 of 377

.. image:: r20_grt_layout.png
   :alt: Cell density after global routing

.. image:: r20_grt_modules.png
   :alt: Registers coloured by module after global routing

Verdict
-------

The trunk landed at 75.6 ps, but the hold cells fell only from 4,522 to
4,254, and 4,898 endpoints still missed hold after the tree against r17's
3,297. The earlier macro branch therefore explains only a small part of
r19's extra hold cells, and the rest comes with the pin plan, which this run
does not resolve. The advance at global route rose by 4.7 ps over the tree
step, where r17's fell by 4.2 ps. The smaller last buffer also cost 16.8 ps
of advance at SS against 6.7 ps at FF, so the branch no longer tracks the
register tree across corners as the specification asks. Neither change is
adopted.

r19: encoder pins on three edges
================================

Run r17's synthesis (same RTL), placed again with the encoder links on
three edges instead of one, to fill the north-west corner and the west half
of the south strip (design review L1). Lane 0's pins went to the north edge
from 6.0 to 69.8 um, lane 1's kept the east edge beside the north strip,
and lane 2's went along the south edge on M5 from 149.5 to 6.0 um. The
register port moved east of the clock pins on the north edge (85.8 to
125.8 um) and scan to its east end. The change (``flow/pins.tcl``, the pin
rules of ``scripts/check_floorplan.py``, ``--dx`` for
``scripts/move_pins.py`` and the bad-pins target) is kept beside this
record as ``r19_pin_edges.diff``, applied to commit ef4272c. It was not
adopted, so the committed flow still has every encoder pin on the east edge.

The run used 3 threads beside run r18's detailed route, from the floorplan
to the end of global-route timing (29 minutes). With the diff applied, the
floorplan check passed its 20 rules on the global placement, and the
bad-pins case (lane 2's pins moved 60 um east, off the die) failed as it
must. No detailed route, sign-off or CI run was made on it.

Placement and clock tree
------------------------

The register map shows lane 0 in the north-west corner, lane 1 in the
north-east and lane 2 across the south strip from about 30 to 130 um. Part
of lane 2 stays in pair 0's channel and in the central channel, as in r17,
and the area beside list macro 1 in the south-east is now almost empty.

The macro clock branch took two trunk buffers instead of three, since a
third would have taken the advance at FF below the flow's 75 ps
(``FLW-0825``: 82.3 ps with two). Before the repair after the tree, hold
missed on 4,923 endpoints (r17: 3,297).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - r17
     - r19
   * - Worst setup slack at SS (ps)
     - +1.0
     - +0.8
   * - Worst hold slack at FF (ps)
     - -2.2 (2 endpoints)
     - +1.4
   * - Ready paths, setup at SS with the flow's 25 ps (lanes 0, 1, 2)
     - +1.6, +2.8, +1.4
     - +5.3, +0.8, +4.5
   * - Encoder outputs, setup at SS (lanes 0, 1, 2)
     - +16.7, +40.4, +6.2
     - +44.0, +43.4, +2.1
   * - Hold cells
     - 3,597 (3,147 ``HB4xp67``, 450 ``BUFx2``)
     - 4,522 (4,078 ``HB4xp67``, 444 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 56.07%
     - 56.38%
   * - Macro clock advance at FF / SS (ps)
     - 71.3 / 104.5
     - 85.8 / 136.7
   * - 10 um squares over 70% cell area
     - 19 of 377
     - 17 of 377
   * - Overflow, tracks used, wire
     - 0, 20.0%, 823,020 um
     - 0, 20.0%, 823,015 um

The flow's summary (``qmux_5_1_grt_summary.txt``)::

  WC max worst 0.8 ps tns 0.00 ns
  BC min worst 1.4 ps tns 0.00 ns
  hold cells 4522
  utilization with spares, taps and macros 56.38%
  BC macro clock advance 85.8 ps at g_bank\[5\].u_bank.u_sram.u_sram

.. image:: r19_grt_layout.png
   :alt: Cell density after global routing

.. image:: r19_grt_congestion.png
   :alt: Estimated routing congestion after global routing

.. image:: r19_grt_modules.png
   :alt: Registers coloured by module after global routing

Verdict
-------

The pins moved the lanes as intended, and setup, hold and the dense
squares are no worse than r17's. The route was not started, because the
run is worse than r13 on hold cells (4,522 against 4,316) and utilization
(56.38% against 55.65%). Of the 925 hold cells added over r17, about 400
sit between the bank read registers and the crossbar, and about 230 on
lane 0's scan steps. The earlier macro branch (two trunk buffers, 14 ps
more advance at FF) is the likely cause of the first group, which this run
does not prove. A next run with these pins should hold the macro advance
near r17's, for example with a trunk buffer of a smaller delay step, and
give list macro 1's south-east corner a user.

r23: ECO round with the other nets held
=======================================

Run r21's ECO round ran the detailed router over the whole routed block and
did not converge. This trial (on a version of the round that was not kept, on r21's routed database and
sign-off's parasitics of it, outside ``make signoff``) gives the round the
B1 route session's approach: the edit session writes the design as a DEF,
and the route session holds every net that it does not route as fixed
special wiring. Nets with a wire on M1 or M2 over a new, resized or moved
cell are routed again too. The trial also hung each clock leaf whose port
registers led their mean clock arrival by more than 35 ps at SS one buffer
higher, before the repair.

Edit session
------------

Timing on sign-off's parasitics (flow corners WC for SS, BC for FF)::

  before: WC max worst -13.7 ps, total -162.8 ps
  before: BC min worst -11.2 ps, total -147.3 ps
  before: 20 setup and 48 hold endpoints miss, 134 slew and 0 capacitance pins over
  before: 1324 port registers at WC, mean clock arrival 380.3 ps, -121.2 to +82.5 ps from it
  after repair, changed nets on global routes: 0 setup and 0 hold endpoints miss, 0 slew and 0 capacitance pins over
  after repair: 1324 port registers at WC, mean clock arrival 371.8 ps, -112.7 to +36.5 ps from it
  cells added 168, resized 20, moved 4, removed 0
  428 nets with wires over the 188 new, resized or moved cells
  800 nets to reroute

Fifteen leaf buffers were moved, eight of them from ``clknet_4_2_0`` to
``clknet_3_1_0`` of the register tree. The added cells are 156 ``HB4xp67``
and 12 buffers. The session took 4.5 minutes.

Route session
-------------

Holding 78,878 nets, the router routed the 800 nets clean in seven passes
(1,962, 224, 143, 22, 2, 2 and 0 violations) in 32.1 minutes on 4 threads,
at a peak of 20.4 GB.

Result
------

The flow's extraction of the new variant (``qmux_6_final_summary.txt``)
against the routed base:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - r21 routed
     - after the round
   * - Setup at SS (WC)
     - -1.0
     - -54.2 (51 endpoints)
   * - Hold at FF (BC)
     - -11.2
     - -42.0 (489 endpoints)
   * - Port registers from their mean at SS
     - -121.2 to +82.5 (sign-off's parasitics)
     - -120.8 to +76.7

The worst paths show the cause. ``clkbuf_4_2_0_core_clk_regs`` and
``clkbuf_4_3_0_core_clk_regs`` took 98.7 and 73.0 ps where they had taken
about 30, because their input net ``clknet_3_1_0`` now drove eight more
leaf buffers over long wires. Every register below those two buffers came
later, the register nearest the mean among them, so that the input ports'
budgets moved too. The round's timing before the route did not show this.

The leaf moves were taken out of the round (commit 3790996), which now
only reports the spread. The round also fails since then when a negative
worst slack of the flow's extraction is worse than the base's; on this
result ``flow/eco_compare.py`` reports::

  eco-compare: the round made BC min, WC max, WC min worse on the flow's extraction

and exits with 1.

Sign-off DRC
------------

``signoff run signoff/qmux.toml -D variant=eco21 --only drc`` (the variant
linked into the build folder under that name) gives::

  FAIL  drc          3 of 7 items passed, 527 s
        fail rule/M2.S.6: 21 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (55.72, 144.55) ...
        fail rule/M3.S.6: 50 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (65.04, 126.60) ...
        fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (57.11, 144.78) ...
        fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (44.80, 205.65) ...
        note: the deck ran on 103 of the die's 512 windows; --seed draws others

At the markers that were looked up, a rerouted net's wire or via stands
within the corner spacing of a held net's wire, for example ``_000703_``
(rerouted) against ``_000704_`` (held) on M2 at (55.72, 144.55), and the
rerouted clock net ``clknet_4_2_0_core_clk_regs`` beside held nets on M3
at (60.00, 129.36). The router does not apply these rules against special
wiring, so its own count of none does not hold. The round therefore routes
every signal net again on its guides (the same as the
flow's detailed route), and the held route serves only the B1 respin, whose
DRC is read in its sign-off.

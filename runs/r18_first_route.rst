r18: first whole route and sign-off since r11
=============================================

``make signoff`` from an empty build folder at commit ef4272c: the flow
from synthesis to GDS (variant ``route``, 8 threads, the detailed route on
12), ``signoff run signoff/qmux.toml --record``, the project's scan shift,
four-state reset and target checks, and the B1 respin on the result. The
placement is r17's (same RTL, floorplan and scripts, and the same figures
at global route: 823,020 um of wire, 3,597 hold cells, 56.07%
utilization). The machine was otherwise idle for the flow, which took 100
minutes from the empty folder to the GDS.

Detailed route
--------------

The route finished clean in its eighth pass, in 64 minutes at a peak of
35.7 GB (r13: 13 violations left after three hours)::

  pass   violations   minutes
  0        27,708       15.1
  1         3,368       20.7
  2         2,479       12.4
  3            83        6.4
  4            14        3.1
  5 to 7    6, 6, 0      6.4

r17's first two passes had taken 104 minutes beside a CI run, so most of
the difference in time is likely the load rather than the layout. The grid's stacks left no
violation, where r13 had six beside them.

.. image:: r18_final_routing.png
   :alt: Routed layout

.. image:: r18_final_layout.png
   :alt: Cell density of the routed layout

Sign-off
--------

SIGNOFF FAIL, with 19 checks passed. Setup is met in both modes at every
corner with sign-off's own parasitics (worst +10.4 ps at SS, a scratch
register; lane 2's encoder outputs +24.1 ps), so the 239 ready paths of
r11 are closed. Routing, DRC (on 103 of 512 windows, as sign-off draws
them) and LVS pass, and the V8 short of r11 is gone. Their rows, and the
grid's, were still in ``signoff/pending`` and failed only as rows under
which nothing fails.

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r18
   * - slack
     - setup -18.6 ps on 239 endpoints, hold -4.0 ps
     - hold -4.2 ps at FF on 3 endpoints (DMA staging data, a spare
       flop's and a staging flop's scan input)
   * - electrical
     - 46 pins over the 320 ps slew limit at SS, up to 470 ps
     - 17 pins at SS (up to 355.7 ps) and 12 at FF (321.4 ps);
       ``scan_out[1]`` and ``scan_out[2]`` meet logic without a buffer
   * - clocks
     - clock slew 91 ps at TT on 7 read registers
     - clock slew passes; port skew at SS 50.6 ps against 47.15 ps, with
       449 of 1,337 port registers outside
   * - crossings
     - pass
     - fails: the cfg_clk reset synchronizer's first stage feeds the
       scan lockup latch
   * - ir
     - not computed
     - 2.40% on VDD (16.8 mV at ``clkload8``, 102.4, 182.3 um) and 2.21%
       on VSS (15.5 mV at ``clkbuf_4_8_0_core_clk_regs``, 46.2, 227.3 um)
   * - routing, drc, lvs, grid
     - fail
     - pass

The IR hot spots are where the specification's estimate put them: clock
buffers at the ends of pair-channel rows, fed from one side by the stack of
the nearest strap of their net up to 10 um away. The port skew comes from
the tree. The output stages' 948 beat registers, behind six clock gates
near the encoder pins, are clocked earliest. The DMA intake and grant
registers, behind their own gates at the west edge, come last. The crossing
fault came with the chain order: the first stage of ``cfg_chain`` became the
last cfg_clk flop of chain 0, which the lockup latch follows.

The project's scripts on the same database: scan shift passes on all eight
chains (2,454 and 2,455 flops), the four-state reset check passes, and the
target check fails only on utilization with spares (56.1%, against 50 to
54%).

Power is 113.9 mW on the workload (r11: 113.6 mW), and ``runs/signoff.csv``
now holds this run's figures.

B1 on the routed base
---------------------

``make b1-synth eco-b1`` then ``signoff run signoff/qmux_b1.toml --record``
(base ``route``). Change A took 15 spares and change B 18, 84 nets were
rerouted, and no cell moved, changed or was added (sign-off ``frozen``
passes). ``equiv``, ``rtl``, ``gatesim``, ``lvs`` and the B1 bench pass,
as do the B1 scan shift, the four-state reset check and the GDS XOR below
M1, which fails as it must on a copy with one cell moved. The XOR report
(``build/eco_b1/gds_xor.txt``)::

  layer          gds  base shapes    b1 shapes  xor shapes  xor area um2
  FIN           2/0      2133050      2133050           0      0.000000
  GATE          7/0      2188502      2188502           0      0.000000
  V0           18/0      6083754      6083754           0      0.000000
  GDSXOR PASS: 17 layers below M1 are equal

SIGNOFF FAIL for B1, on the base's misses (crossings, ir, clocks, hold and
slew) and on three of its own:

- setup at SS misses by up to 76.2 ps on 4 endpoints, from lane 2's
  ``truncated`` flag to the TRUNC_N counter, whose net now also reaches the
  spare gates of change B;
- a spare gate's input slews 438 ps at SS (``spare_86_aoi21/A1``);
- the route session took four changed nets up to M8 (sign-off ``routing``,
  fixed in ``flow/eco_b1.tcl`` since by limiting the router's layers) and
  left 13 corner spacing faults on M2 to M4, 2 of which the DRC deck also
  finds (M3.S.6).

``scripts/spare_map.txt`` now comes from this B1 database.

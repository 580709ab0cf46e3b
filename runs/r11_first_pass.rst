r11: first full pass to GDS
===========================

The first run from synthesis to GDS, on the RTL of commit 63e64e9 (the RTL
freeze; the packer's output gate no longer takes the encoder's ready) and
the flow of commit ebaf01d. It was built as the variant ``r11`` with the
settings of the variant ``route`` (``make gds BACKEND_VARIANT=r11``), so
that r10 could keep its folder, and its folders were then renamed to
``route``, where ``signoff/qmux.toml`` reads them. Every step ran with 8
threads but the detailed route (12; see below).

Changes against r10
-------------------

- RTL: the packer's output clock gate opens whenever the output buffer
  holds a beat, and a load enable on the output register takes the
  encoder's ready (design review S5).
- Hold repair after the tree may use the ``HB*xp67`` delay cells.
- The flow repairs slew, setup and hold again with the global routes'
  parasitics (``SKIP_INCREMENTAL_REPAIR = 0``), for the bank read data at
  SS (design review S4).

Scan chains and clock tree
--------------------------

``flow/scan_stitch.tcl`` stitched 19,127 scan flops (spares included)
into seven chains of 2,391 flops and one of 2,390, with the 82 cfg_clk
flops inside chain 0 and one lockup latch, and removed 304 ties. After the
tree, ``flow/scan_reorder.tcl`` turned 15,231 chain steps between clock
leaves into 2,470.

After the tree the setup repair found 472 endpoints, the output registers'
data inputs of the packers (-43.7 ps at SS): the encoder's ready now drives
their load enables, 158 flops a lane, within the 35% of the period that the
port budget leaves inside. It left -8.1 ps on 110 of them. Hold repair found
3,725 endpoints and reached +8.8 ps at both corners with 3,455 ``HB4xp67``
cells. Hold on the macro inputs at FF was +65.0 ps
(``qmux_4_cts_macro_hold.txt``).

Global route
------------

No overflow; 20.6% of the tracks used. The repair with the global routes'
parasitics then found 37 slew violations (30 cells resized, 21 buffers),
99 setup endpoints, all repaired (+0.1 ps), and 759 hold endpoints, the
worst the bank read data at SS (-92.9 ps), repaired to +10.0 ps with 1,159
``BUFx2``. After the incremental route (no overflow):

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics, ``qmux_5_1_grt_summary.txt``)
     - SS
     - FF
   * - Worst setup slack (ps)
     - +0.1
     - +101.1
   * - Worst hold slack (ps)
     - +6.6
     - +7.4
   * - Violating endpoints
     - 0
     - 0

18 pins still missed max slew, up to 93 ps over 320 ps at SS, mostly on the
DMA input data (15 of them; the rest a scan input and two gates), whose nets
fan out from one inverter to the four staging pairs, up to 135 um apart.
79,431 cells without taps (68,409 after
synthesis), 12,945 um2 of standard
cells, 4,584 hold cells (3,425 ``HB4xp67`` and 1,159 ``BUFx2``, against the
3,000 that the outline budgets) and 55.7% of the core covered by cells,
taps and macros. The scan shift simulation passed all eight chains on this
database, and the four-state reset check passed on its netlist.

.. image:: r11_grt_congestion.png
   :alt: Estimated routing congestion after global routing

.. image:: r11_grt_layout.png
   :alt: Cell density after global routing

Detailed route
--------------

The detailed route with the committed settings (at most 30 iterations,
8 threads) finished its first pass after 68 minutes with 28,096
violations, and its second pass covered 10% of the die in 7 minutes; at
that pace the route would not have ended in the time set for the run. It was
stopped, and the first pass was run again on its own
(``DETAILED_ROUTE_END_ITERATION=1`` and 12 threads on the make command
line), so that the layout could be taken through fill, GDS and sign-off
however dirty, as this pass is meant to show every class of violation.
With the limit 1 the router still ran a second pass. Pin access took about
5 minutes, the first pass 60 minutes (28,096 violations, as before) and the
second 45 minutes, after which 2,759 violations remained
(``5_route_drc.rpt``; 1 hour 46 minutes in all, 36.5 GB at its peak):

.. list-table::
   :header-rows: 1

   * - Rule
     - Violations
   * - end-of-line keep-out (LEF58)
     - 1,067
   * - metal spacing
     - 571
   * - recheck
     - 394
   * - short
     - 383
   * - end-of-line spacing (LEF58)
     - 217
   * - cut spacing table (LEF58)
     - 123
   * - cut short
     - 4

By layer: M2 1,373, M3 772, M4 199, M1 173, M6 78, M5 35, M7 2 and 127 on
vias. By place: 946 in the lane strips north and south of the bank rows,
664 in the west pair channels, 392 in the east pair channels and 757
elsewhere between the bank rows. The routed database was written with these violations. Run r13, on the
same placement with the grid's stacks spaced, later ran the passes that
r11 left out: its third and fourth passes took 2,481 violations to 13.

Where the router struggles
--------------------------

The global route has no overflow and uses 20.6% of the tracks, but the standard cells are not spread
evenly. In 10 um squares of the global-route database 75 of 406 hold over
60% cell area and 21 hold 69 to 75%: 10 of these lie in the two pair
channels between facing banks (x = 30 to 40 um and 90 to 100 um; the
channels are 20.5 um wide), where every bank's data, address and control
pins face the logic that drives and reads them, and the rest in the north
lane strip and along the east column. The pair channels also hold 2,427 of
the 4,584 hold cells (1,699 of the 3,425 ``HB4xp67`` and 728 of the 1,159
``BUFx2`` added at global route for S4). After two passes the pair
channels (x = 27 to 48 um and 83 to 104 um, y = 59 to 252 um, about 17%
of the core) held 1,056 of the 2,759 violations. The first thing to try is to
keep the dense squares under about 60% (a partial placement blockage over
the channels, and the read data's hold delay away from the macro pins), and
to judge it at global route before another detailed route.

Fill, GDS and the flow's final timing
-------------------------------------

The flow's finishing steps (``finish``, 8 threads) took the routed
database with its 2,759 violations through metal fill, the final report and
the GDS merge in 11 minutes. With the extracted parasitics
(``flow/route_timing.tcl``, ``qmux_6_final_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - SS
     - FF
   * - Worst setup slack (ps)
     - -1.0 (1 endpoint)
     - +100.5
   * - Worst hold slack (ps)
     - +2.0
     - -4.0 (10 endpoints)

Hold on the macro inputs at FF, extracted: +73.2 ps at worst (the write data
of bank 2; ``qmux_6_final_macro_hold.txt``), against +65.0 ps after the tree
and +72.1 ps at global route.

.. image:: r11_final_layout.png
   :alt: Cell density of the final layout

.. image:: r11_final_routing.png
   :alt: Routing of the final layout, with the router's violation markers

Sign-off run
------------

``signoff run signoff/qmux.toml --record`` ran on this layout in both modes
(func and shift) at SS, TT and FF, in 38 minutes; ``runs/signoff.csv`` holds
its figures. Verdict: SIGNOFF FAIL. 14 checks failed only because the
pending list still named them while they passed: gatesim, equiv, rtl,
structure and crossings on the final netlist, placement, macros, antenna,
power, corners, parasitics, sdc, constrained and exceptions (record failed
the same way). lock, design, bench, coverage (lines and branches 100%),
mutants (93%, control 100%), size and goals passed. The checks that found
something, each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - What it found
     - Cause, and what changes for the next run
   * - grid, ir
     - 4,698 supply pins of 2,349 spare gates on no net; the drop could
       not be computed
     - ``global_connect`` skips cells marked dont_touch (ODB-0383), as the
       spare gates are. ``flow/supplies.tcl`` connects them before the
       detailed route.
   * - routing
     - 2,223 router violations (825 end-of-line keep-out on M2, 316 shorts
       on M2 and M3 and more); no open net
     - the detailed route stopped after two passes
   * - drc (103 of 512 windows)
     - 3,048 V6 spacing breaks at the core grid's via stacks; 63 M6 width
       and 9 V7 enclosure breaks at the macro grid's stacks; 82 markers of
       the route
     - the stacks' cuts stood 34 nm apart (45 nm needed), and the macro
       stacks' M6 pads were 1.5 um tall (640 nm allowed): ``flow/pdn.tcl``
       now spaces the core stack's cuts at 114 nm and gives the macro
       stacks six rows of cuts
   * - lvs
     - 113 shorts: the route's, and one from VDD to VSS at a V8 cut in the
       GDS that the database does not hold (4.092, 155.520 um)
     - the route's shorts; the V8 cut is not analysed yet
   * - slack
     - setup -18.6 ps at SS on 239 endpoints, all from an encoder ready
       input to a packer output register; hold -4.0 ps at FF on 6
       endpoints (DMA staging data, two scan inputs); the scan crossings of
       chain 0 at -415 ps setup and -278 ps hold
     - the ready paths are design review S5, and one of them carries a
       102 ps hold delay cell; the scan crossings were timed as functional
       paths because the functional mode did not read
       ``constraints/qmux_scan.sdc``, which the flow reads: it does now
   * - clocks
     - clock slew at TT up to 91 ps (limit 60) on 7 bank read-data
       registers
     - not analysed yet
   * - electrical
     - 46 pins over the 320 ps slew limit at SS, up to 470 ps
     - the DMA input data (one inverter drives four staging pairs up to
       135 um apart) and bank read data behind hold buffers

Power at the signed-off period on the bench's workload: 113.6 mW, of which
84.1 mW is the macros' (from their Liberty alone, an estimate).

Own scripts on the final database
---------------------------------

The scripts that ``make signoff`` runs after the sign-off command, run here
on ``6_final.odb`` by the same make targets:

- ``make scan-shift``: all eight chains shift through (2,390 to 2,391 flops,
  4,802 or 4,803 bits compared each).
- ``make xcheck`` (four-state reset check on the final netlist): passes.
- ``make check-targets`` (route stage, extracted parasitics): 19 of 20
  targets pass. Utilization with spares is 55.7% of the core against 50 to
  54% and fails. Spare share 3.09% (261 groups), largest flop-to-spare
  distance 17.9 um, 522 spare flops on the ungated clock, Vt mix 4.3% SLVT,
  chains 2,390 to 2,391 flops, no scan flop off a chain, pins on their
  sides and at or below M7, supply straps on M8 and M9. At FF with the
  extracted parasitics the core_clk insertion delay is 211.2 to 328.4 ps
  over all 19,045 registers (117.2 ps skew; 15,588 of them behind clock
  gates) and the cfg_clk one 41.3 to 45.8 ps over 82. (The script's first
  run here followed a clock pin up through buffers only and so measured the
  3,457 ungated registers alone, 211.2 to 276.5 ps; it now follows the clock
  gates too, and these are the figures of its second run.) and the macros are clocked at least 113.5 ps ahead of
  their issue registers (60 ps wanted).

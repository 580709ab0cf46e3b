=============================
Quetzal-MUX integration notes
=============================

The baseband SoC carries two copies of ``qmux``, one for each downlink carrier group.
The copies are identical and share no state. Each has its own pins, clocks, resets, memories and registers, and neither sees the other's traffic.
You give each copy its own MAC scheduler grant port, DMA port, encoder links and register base address.
The ID register reads the same in both copies, so software tells them apart by address.

One set of hand-off views serves both copies: GDS, LEF, Liberty, netlist, SPEF and SDC.
The SRAM macros have a typical timing view only, so the timing of every path through a macro in the Liberty view is an estimate, and the SDC derates the macros by 10%.

Port timing
===========

The SoC side of every port may use the share of the clock period given below, and the block closes the rest.
The constraints model each input as driven by a ``BUFx4_ASAP7_75t_L`` and each output as loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 38

   * - Interface
     - Clock
     - External share
     - External time
   * - Grant port
     - ``core_clk``
     - 40%
     - 377 ps
   * - DMA port
     - ``core_clk``
     - 45%
     - 424 ps
   * - Encoder links, both ways
     - ``core_clk``
     - 65%
     - 613 ps
   * - Register port
     - ``cfg_clk``
     - 50%
     - 2.5 ns
   * - Scan ports (shift mode)
     - shift clock
     - 40%
     - 4 ns

The grant and DMA ports are on the west edge, the encoder links on the east edge and the register port, clocks, resets and scan ports on the north edge.

Encoder repeater channel
------------------------

The encoder sits across the die behind a repeater channel, and the top does not retime it.
The 65% budget leaves 330 ps inside the block on each encoder port.
To keep within it, each lane's output stage lies within about 20 um of its east pins, and ``encN_ready`` reaches only the stage's two valid bits, its head select and the select's eight copies, the beat pulse and the block-done flag.
The link's data, sop, eop, bytes and tag leave through a 2:1 select behind the stage's two beat registers, each copy of the head select driving about 20 of them, and ``encN_valid`` leaves through the same select and the port reset.
The pins are in lane order from north to south, lanes 0 and 1 on the north part of the east edge and lane 2 on the south part.

An extra register stage in the channel is not allowed in the base design.
It depends on Change A of the B1 stepping (section B1 stepping).

Pin plan
========

The block is 155.52 um wide and 311.04 um tall, and its 975 signal pins lie on the west, east and north edges.
Each pin is 24 nm wide and reaches 0.3 um into the die, on the 48 nm tracks of M4 at the west and east edges and of M5 at the north edge.
Within a group the pins follow the order given, with bus bits from the highest down.
Positions are pin centres along the edge, measured from the south-west corner of the die (y on the west and east edges, x on the north edge).
The figures are those of the layout of run r11, and ``qmux_pins.csv`` among the hand-off views lists every pin with its rectangle.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 8 22 14

   * - Pins, in order
     - Count
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``dma_data[255:128]``
     - 128
     - west
     - M4
     - 304.188 to 188.364
     - 0.912
   * - ``dma_valid``, ``dma_ready``, ``dma_addr``, ``grant_valid``, ``grant_ready``, ``grant_desc``
     - 143
     - west
     - M4
     - 182.796 to 128.268
     - 0.384
   * - ``dma_data[127:0]``
     - 128
     - west
     - M4
     - 122.652 to 6.828
     - 0.912
   * - Lane 0: ``enc0_valid``, ``enc0_ready``, ``enc0_sop``, ``enc0_eop``, ``enc0_bytes``, ``enc0_tag``, ``enc0_data``
     - 160
     - east
     - M4
     - 303.948 to 258.156
     - 0.288
   * - Lane 1, in the same order
     - 160
     - east
     - M4
     - 253.932 to 208.140
     - 0.288
   * - Lane 2, in the same order
     - 160
     - east
     - M4
     - 104.892 to 59.100
     - 0.288
   * - ``cfg_req``, ``cfg_we``, ``cfg_ack``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - 75
     - north
     - M5
     - 7.692 to 68.076
     - 0.816
   * - ``cfg_rst_n``, ``cfg_clk``, ``core_clk``, ``core_rst_n``
     - 4
     - north
     - M5
     - 74.796 to 80.700
     - 1.968
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - north
     - M5
     - 85.788 to 149.532
     - 3.984

Clocks and resets
=================

``core_clk`` runs at 1.06 GHz (943 ps) and ``cfg_clk`` at 200 MHz (5 ns), asynchronous to each other.
Both clocks must run whenever either reset pin is low, because the resets are synchronous inside the block and the bridge passes its reset through both domains.
``cfg_clk`` may stop while both reset pins are high and ``cfg_req`` and ``cfg_ack`` are low.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low.
Hold each one low for at least two periods of its own clock so that it is seen.
At power-up both pins must be low at the same time before either rises, and they can then rise in either order and at any spacing.
The core domain leaves reset at the third ``core_clk`` edge after ``core_rst_n`` rises, and the cfg domain at the second ``cfg_clk`` edge after ``cfg_rst_n`` rises.
The register port stays in reset for about two ``core_clk`` and three ``cfg_clk`` periods more, until the core half of the bridge has left reset.

The requester on the register port should share ``cfg_rst_n``.
A request that the block took before a cfg reset and that is held high across it is never performed again, so a requester with a reset of its own could wait for an acknowledge that never comes.
A request raised while the port is in reset is performed once after it.
The requester's rules are listed in the Quetzal-MUX interface document, section Register port.

A reset of the core domain alone drops any block in progress, and that block never gets its end beat.
The encoder must discard a block whose end beat is missing when the next start beat arrives on the same link.
The DMA source and the MAC scheduler see ``dma_ready`` and ``grant_ready`` low while the core domain is in reset.
Grants taken before the reset are lost and must be offered again.
The memories are not cleared, but a DMA beat taken in the last few cycles before the domain entered reset is dropped (Quetzal-MUX interface document, section Where requests meet).

The rules for software and DMA when requests meet, for example a DMA write to data that an accepted grant still reads, are in the Quetzal-MUX interface document, section Where requests meet.

Power
=====

The block's supply pins are the M9 straps of its power mesh, and M8 and M9 carry power only.
The straps are 0.4 um wide and run from south to north, with ``VDD`` and ``VSS`` alternating every 2.7 um (from run r21 on; run r18 and earlier had half as many):

.. list-table::
   :header-rows: 1
   :widths: 12 20 36 32

   * - Net
     - Full-height straps
     - West edges, x (um)
     - Extent, y (um)
   * - ``VDD``
     - 28
     - 6.66 to 152.46, every 5.4
     - 2.151 to 308.889
   * - ``VSS``
     - 28
     - 3.96 to 149.76, every 5.4
     - 2.120 to 308.920

Connect the SoC grid to every strap of both nets, because the block's drop is judged with the grid fed at each of its M9 pins.

The specification limits the static drop to 2% of the supply on each rail (14 mV at the 0.7 V typical supply), from the M9 straps inward.
The SoC grid's own drop to the straps adds to it, so the SoC must budget its share of the total separately.
On run r34's final base (variant ``eco_hold``, on run r32's layout), sign-off finds 6.31 mV (0.90%) on VDD and 5.89 mV (0.84%) on VSS at worst, as on r32's routed variant and r33's ``eco_vt``. On run r31's final base (variant ``eco_vt``), sign-off finds 6.0 mV (0.86%) on VDD and 10.0 mV (1.43%) on VSS at worst, both at clock buffers, with the grid fed at every M9 pin (runs r30 and r26: 0.86% and 1.43%, 0.86% and 1.42%); the block is not signed off as a whole (the port skew is open), but the IR drop check passes.
On run r18's routed layout, with the straps of each net 10.8 um apart, sign-off found 16.8 mV (2.40%) on VDD and 15.5 mV (2.21%) on VSS at worst, at clock cells on rail ends in the pair channels (Quetzal-MUX specification, section IR drop).
The straps of each net have stood 5.4 um apart since run r21, to bring the drop within the limit.
Run r24 still dropped 2.06% on VSS, at a level-4 clock buffer 3.8 um past the last VSS stack of its row; from run r25 on the flow keeps every clock-tree cell within 1.35 um of its row's last stack (Quetzal-MUX specification, section IR drop).
Plan for the block to take up to 1.43% of each rail, and keep the 2% of the specification as its budget until the block is signed off.

The memories draw 54 mW at full rate.
Sign-off put the block's power on the bench's workload at 113.9 mW on run r33's final base, as on run r32's routed variant, and 114.0 mW on run r31's final base, as on r30's, r26's and r25's (113.6 mW in run r11), of which 83.9 mW is the macros' power estimated from their Liberty views and the specification's macro power alone.

Scan
====

Every flop is a scan flop (``SDFHx1``), the spare flops included, and the layout stitches them into eight chains balanced to within one flop.
``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unread.
The chains are ordered by location after placement and then along the leaves of the clock tree, so the order belongs to one layout.
``scan_chains.txt`` beside the variant's final database lists it cell by cell.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Chain
     - Cells in run r11
     - Bit at ``scan_out``
   * - 0
     - 2,391 flops (2,309 on ``core_clk`` and 82 on ``cfg_clk``) and the lockup latch ``scan_lockup_0``
     - inverted
   * - 1 to 6
     - 2,391 flops each, on ``core_clk``
     - inverted
   * - 7
     - 2,390 flops, on ``core_clk``
     - as shifted in

``SDFHx1`` drives the next scan input from QN, so a chain with an odd number of flops returns its input inverted.
The 19,127 flops of run r11 shifted through all eight chains without an error in ``make scan-shift``.

``scan_en`` must be 0 in functional operation.
To return to functional operation after shift, set ``scan_en`` to 0 and reset both domains.
Shifting can change the memories, so write them again before use.
For shift, raise ``scan_en`` and clock both ``core_clk`` and ``cfg_clk`` with one 100 MHz clock.
Chains that cross from ``cfg_clk`` to ``core_clk`` have a lockup latch, so the two clocks must be in phase during shift.
``scan_en`` also opens every clock gate, so every scan flop receives the shift clock.
The sign-off shift mode times the block in this state, with ``scan_en`` held at 1 and both clocks at 10 ns.

Hand-off views
==============

``make views`` builds the hand-off views from the final database of each back-end variant in ``VIEWS_VARIANTS``, which are ``eco_hold`` (the base after its timing ECO round, its threshold-voltage swap and its slew and hold rounds) and ``b1`` unless you name others.
A variant without a final database stops the target with an error, so to build base alone you give ``VIEWS_VARIANTS=eco_hold``.
The views go to ``build/views/VARIANT``, and the logs and run-time copies to ``build/viewswork/VARIANT``.
Each OpenROAD step runs in a session of its own on two threads, with its script in ``flow/views``.
For base, on the layout of run r11, the whole target took 15 minutes.
On run r24, whose ECO round failed, the base is the variant ``route``: ``make views VIEWS_VARIANTS=route`` built its views in 7 minutes and ``make views-check`` passes on them.
The target also built and checked the views of run r21's ``route`` and ``b1`` variants.
On run r25, whose ECO round held, ``make views VIEWS_VARIANTS=eco`` built the final base's views in 9 minutes and ``make views-check`` passes on them. ``make views VIEWS_VARIANTS=b1`` built the B1 views of that run in 8 minutes, and ``make views-check`` passes on them too. Neither variant is signed off, so these views serve integration trials only.
On run r26, ``make views VIEWS_VARIANTS=eco`` built the final base's views again, and ``make views-check`` passes on them; so does ``make views VIEWS_VARIANTS=b1`` with r26's B1 database.
On run r30, from a clean checkout, ``make views VIEWS_VARIANTS=eco`` built the final base's views in 7 minutes and ``make views-check`` passes on them. Each Liberty model is written in an OpenROAD session with only its own corner loaded, so that a fast model does not take the slow corner's delays: ``enc0_valid``'s clock-to-output rise at the smallest load reads 584.6 ps in the SS model, 437.9 ps in TT and 355.5 ps in FF.
On run r31, ``make views VIEWS_VARIANTS=eco_vt`` built the final base's views in 7 minutes and ``make views-check`` passes on them.
On run r33, the first final base with the RTL of commit 403d540 (on run r32's layout), ``make views VIEWS_VARIANTS=eco_vt`` built the final base's views in 8 minutes and ``make views-check`` passes on them; ``enc0_valid``'s clock-to-output rise at the smallest load reads 560.3 ps in the SS model, 419.7 ps in TT and 341.2 ps in FF. ``make views VIEWS_VARIANTS=b1`` built the B1 views of that run in 9 minutes and ``make views-check`` passes on them.
On run r34, ``make views VIEWS_VARIANTS=eco_hold`` built the views of the signed-off final base in 6 minutes and ``make views-check`` passes on them; ``enc0_valid``'s clock-to-output rise at the smallest load reads 560.6 ps in the SS model, 419.9 ps in TT and 341.3 ps in FF. ``make views VIEWS_VARIANTS=b1`` built the B1 views of that run's respin in about 8 minutes and ``make views-check`` passes on them; B1 is not signed off (routing and DRC faults against the held wiring), so its views serve integration trials only.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - View
     - Contents
     - Made by
   * - ``qmux.gds``
     - layout
     - a copy of ``6_final.gds``
   * - ``qmux.lef``
     - outline, signal and supply pins, and every layer up to M9 blocked from y = 2.12 um (the lowest shape) to the north edge
     - ``write_abstract_lef -bloat_occupied_layers`` in ``physical.tcl``
   * - ``qmux.v``
     - netlist without supply pins, fill, taps or decap, equal to the flow's ``6_final.v``
     - ``write_verilog`` in ``physical.tcl``
   * - ``qmux_pg.v``
     - netlist with ``VDD`` and ``VSS`` on every cell, fill, taps and decap included
     - ``write_verilog -include_pwr_gnd`` in ``physical.tcl``
   * - ``qmux_pins.csv``
     - every pin rectangle with its edge and layer
     - ``physical.tcl``
   * - ``qmux_SS.lib``, ``qmux_TT.lib``, ``qmux_FF.lib``
     - timing models
     - ``write_timing_model`` in ``model.tcl``, one session per corner
   * - ``qmux_SS.spef``, ``qmux_TT.spef``, ``qmux_FF.spef``
     - parasitics
     - ``extract_parasitics`` with the platform's rules in ``extract.tcl``
   * - ``qmux_func.sdc``, ``qmux_shift.sdc``
     - constraints of each mode
     - ``write_sdc`` in ``constraints.tcl``, one session per mode

``make views-check`` checks that every view of each variant is there, is not empty and holds the line that marks its kind (for example ``MACRO qmux`` in the LEF file).
``make views-check-bad`` shows it failing on a set of links to the base views in which ``qmux_TT.lib`` is missing and ``qmux_shift.sdc`` is empty.

The M9 blockage of the abstract covers the supply straps as well.
How the SoC grid joins the straps through it has not been tried yet.

Timing models
-------------

Each Liberty model is written in a session with its corner alone loaded, because with several corners loaded every model gets the slow corner's clock-to-output delay.
The models are written from the flow's constraints (``constraints/qmux_flow.sdc``) without the driving cell of the inputs, since ``write_timing_model`` would add the clock port's driver to every arc.
Those constraints leave ``scan_en`` free, so the models hold the arcs of both modes.
In the functional mode at the top, the checks from ``scan_in`` to ``core_clk`` are not real, and you can cut them with a false path.

The models carry no on-chip variation derate, because ``write_timing_model`` sets the constraints' derates aside (a TT model written with and without them came out the same).
Apply your own derate to the block at the top.
The extra 10% that the block's constraints put on the macros is not in the models either.

The setup, hold and clock-to-output arcs include the block's clock insertion delay, which the models give as the clock ports' clock tree paths:

.. list-table:: Clock insertion in the models of run r11, least to greatest (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 125 to 437
     - 98 to 368
     - 83 to 329
   * - ``cfg_clk``
     - 48 to 59
     - 37 to 46
     - 31 to 39

Parasitics
----------

ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction of the routed database, and only their names tell the corners apart.
Apart from its date line, it equals the flow's ``6_final.spef`` and the parasitics that sign-off extracted for each corner in run r11.

Constraints
-----------

``qmux_func.sdc`` and ``qmux_shift.sdc`` hold the constraints of each mode as sign-off reads them (the variant's sign-off configuration lists the files), written out flat by ``write_sdc`` in a session with all three corners loaded.
Every name in them is resolved.
The port delays name the register clock pin nearest the mean clock arrival as their reference pin, and the exceptions name their registers and pins.
They keep the driving cell and the load of the ports, and they name cells inside the block, so they apply to runs with ``qmux`` as the top design, on ``qmux.v`` and a SPEF file.
Sign-off times one corner per session, so at a given corner it may take a different reference register from the one in these files, which is chosen across the three corners.

Views of B1
-----------

The B1 views are built by the same target from the variant ``b1`` into ``build/views/b1``, and they are checked in the same way.
On run r31, ``make views VIEWS_VARIANTS=b1`` built the B1 views of the respin on the final base ``eco_vt`` in 9 minutes, and ``make views-check`` passes on them.
Section B1 stepping gives what differs between the two sets.

B1 stepping
===========

The B1 stepping is a metal-only respin of the base design.
Base ships without its two changes, and both revisions are delivered.
B1 keeps the outline, the pins and the placement of every cell, so the LEF and the pin plan are the same for both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base
     - B1
   * - Ports
     - As in the interface document
     - Same
   * - STATUS bit 2
     - Reads 0
     - TRUNC, sticky and write-one-to-clear
   * - Other registers, ID included
     - As in the interface document
     - Same
   * - Stop threshold of a lane
     - 2 free beats
     - 3 free beats

Change A makes a lane stop issuing bank requests when its output buffer has 3 free beats instead of 2.
It assumes one more register stage on the encoder link in the repeater channel.
That stage waits for the encoder owner's approval, and until it is approved the channel stays as section Encoder repeater channel describes it.
The throughput margin of each revision is derived in the Quetzal-MUX specification, section Sizes and margins.

Change B adds STATUS bit 2 (TRUNC).
It is set when a grant's SDUs overflow its transport-block size and a lane truncates the block, and it stays set until software writes 1 to it.
A truncation in the cycle of that write wins, and the bit stays set.
The Quetzal-MUX interface document, section Registers, gives the exact rules.
In base the bit reads 0, and in both revisions the per-lane TRUNC_N counters count the same event.

Neither change alters the ID register, so software that must know the stepping takes it from the SoC.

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
To keep within it, each lane's output register lies within about 20 um of its east pins, and ``encN_ready`` drives only that register's load enable and the read side of the lane's output buffer.
The pins are in lane order from north to south, lanes 0 and 1 on the north part of the east edge and lane 2 on the south part.

An extra register stage in the channel is not allowed in the base design.
It depends on Change A of the B1 stepping (section B1 stepping).

Clocks and resets
=================

``core_clk`` runs at 1.06 GHz (943 ps) and ``cfg_clk`` at 200 MHz (5 ns), asynchronous to each other.
Both clocks must run whenever either reset pin is low, because the resets are synchronous inside the block and the bridge passes its reset through both domains.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low.
Hold each one low for at least two periods of its own clock so that it is seen.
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
The static drop limit of 2% per rail applies from the M9 straps inward.
The SoC grid's own drop to the straps adds to it, so the SoC must budget its share of the total separately.
The memories draw 54 mW at full rate, and the block's total power is taken from the workload run.

Scan
====

Every flop is a scan flop in the synthesized netlist, and the block will have eight chains, balanced to within one flop and stitched in the layout.
``scan_in[i]`` will feed chain i and ``scan_out[i]`` end it.
The chains are not stitched yet, so ``scan_out`` is tied low and ``scan_in`` is unread in the current netlist as in the RTL.

``scan_en`` must be 0 in functional operation.
For shift, raise ``scan_en`` and clock both ``core_clk`` and ``cfg_clk`` with one 100 MHz clock.
Chains that cross from ``cfg_clk`` to ``core_clk`` have a lockup latch, so the two clocks must be in phase during shift.
``scan_en`` also opens every clock gate, so every scan flop receives the shift clock.
The sign-off shift mode times the block in this state, with ``scan_en`` held at 1 and both clocks at 10 ns.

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

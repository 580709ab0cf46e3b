=========================
Quetzal-MUX specification
=========================

Quetzal-MUX is the downlink MAC transport-block multiplexer of the baseband SoC.
It takes grants from the MAC scheduler, walks each grant's scatter-gather list over a banked buffer of staged RLC PDUs, writes the MAC subheaders of 3GPP TS 38.321 (section 6.1.2), packs the bytes into 128-bit beats, pads each transport block to its size and streams it to the channel encoder.
Three lanes build blocks in parallel. On the random-grant workload the block gives at least 8 bytes per cycle for each enabled lane, with one, two or three lanes enabled.
The lane count is the parameter ``LANES``, set to 3 from the first synthesis (section Sizes and margins).
The block is one flat ASAP7 design (level and top module ``qmux``) of about 67,500 cells and ten SRAM macros, and ``core_clk`` runs at 1.06 GHz (943 ps) at the SS corner.

You find port names, widths, field layouts and register addresses in the Quetzal-MUX interface document, and they are not repeated here.

Operation
=========

Grant intake
------------

The MAC scheduler offers one descriptor per grant on the grant port.
The block registers the descriptor at the west edge, checks it and hands it to the lowest-numbered lane that is free and enabled in CTRL (Quetzal-MUX interface document, section Descriptor, defines a free lane).
The intake holds one descriptor at a time and raises ``grant_ready`` again only after that descriptor has left, and only while a free enabled lane exists that is not being dispatched to.
A held descriptor waits in the intake while no enabled lane is free, for example after every enabled lane has been disabled.
A descriptor that fails its check is taken and dropped, and it sets STATUS.DESC_ERR.

A lane walks one grant at a time.
Lanes work independently, so blocks on different lanes leave in no particular order, while blocks on one lane leave in the order in which their descriptors were taken.
Every beat carries the grant's tag, because the encoder cannot tell from the link number which grant a block belongs to.

List walk
---------

The walker of a lane reads the grant's list entries in order from the list pointer, holding up to two entries ahead of use in its prefetch slots.
For each entry it works out the subheader size and whether the subPDU fits, and then asks the bank arbiters for the buffer words that hold the payload, one word per cycle and in address order.
Each request is sent to the packer as a step, which says which bytes of the word to use and which subheader bytes to put in front of them.
Padding steps read no word.

Subheaders
----------

Each subPDU starts with its 38.321 subheader.
A fixed-size control element gets the one-byte form with no L field.
An SDU below 256 bytes gets the two-byte form with an 8-bit L field, and a longer SDU gets the three-byte form with a 16-bit L field.
The walker builds the subheader bytes and sends them with the first step of the entry.

Alignment
---------

The packer appends each step's bytes (up to three subheader bytes and up to 16 payload bytes) directly after the bytes of the block so far.
Each time 16 bytes are complete, it writes a beat to its output buffer.
The last beat of a block may be partial.
Byte order within a block is the list order, and the payload of each entry is in address order.

Padding and truncation
----------------------

A lane places subPDUs in list order while each one fits whole in the bytes that remain.
The first one that does not fit ends the list, and it and every later entry are dropped.
The walker then raises its truncation flag, which counts in the lane's TRUNC register.
The bytes that remain are filled with one padding subheader (LCID 63) and zero bytes, or with nothing when the block is full.

Encoder links
-------------

Each lane drives its own encoder link.
The packer's output buffer feeds an output stage of two beat registers at the lane's pins, which the link reads in turn through a head select.
The beat registers are loaded from the buffer in turn, each when it is empty, so a load never waits for the encoder.
``encN_ready`` arrives late in the cycle, so it reaches only the stage's two valid bits, the head select and its copies, the beat pulse and the block-done flag, and no load enable or clock gate.
The head select is kept in eight copies, and each copy selects about 20 of the link's 158 output bits, so the select reaches the outputs without a buffer tree.

DMA
---

The DMA port fills the PDU buffer and the list memory.
A PDU beat writes one word into each bank of a facing pair, and a list beat writes four entries over two cycles.
A DMA write always wins over a lane read of the same bank or a walker read of the same list macro.

A beat is registered at the west edge, staged in the channel of its bank pair and then placed in the bank issue registers, so a PDU word reaches its macro three cycles after the beat is accepted.
The staged beat claims its two banks one cycle before the write takes their issue registers, so the arbiters see the claim as a registered input and the request loop does not grow.
A list beat is written as two pairs of entries in consecutive cycles, and both list macros refuse walker reads in the two cycles in which the writes take their issue registers.
Which reads see the old and which the new contents is given in the Quetzal-MUX interface document, section Where requests meet.

Registers
---------

The register file lies in the core domain and is reached from the ``cfg_clk`` register port through a four-phase bridge.
It holds the identity, the lane enables, the sticky error bits, the busy lanes and the statistics counters (grants, blocks per lane and truncated blocks per lane).

Memories and address map
========================

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Memory
     - Macro
     - Count
     - Organization
   * - PDU buffer
     - ``fakeram_256x128``
     - 8
     - 32 KB. Word w = b[14:4] of byte address b lies in bank w[2:0] at row w[10:3].
   * - List memory
     - ``fakeram_256x64``
     - 2
     - 512 entries. Entry e lies in macro e[0] at row e[8:1].

Consecutive words fall in consecutive banks, so a lane that walks an SDU visits the banks in turn and two lanes on long SDUs collide on a bank only briefly.
Consecutive entries alternate between the two list macros.

Every macro is placed behind a wrapper (``qmux_sram_256x128``, ``qmux_sram_256x64``).
A macro's chip enable is asserted only in a cycle in which that macro is written by the DMA port or read for a walker or a lane, so every chip enable stays low while the block is idle and while the core domain is in reset.
The macros have a typical timing view only, so every timing figure on a path through a macro is an estimate, and the constraints derate the macros by 10%.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - Grant intake
     - ``qmux_grant``
     - Input register, descriptor check, dispatch to the lowest-numbered free enabled lane, and the lane rank bits, which are compared at dispatch and held in registers.
   * - DMA intake
     - ``qmux_dma``
     - Input register, staging in the channel of the bank pair, bank claims and list writes.
   * - List memory
     - ``qmux_list``
     - Two list macros, each with a round-robin arbiter among the walkers. DMA writes come first. Responses return three cycles after the grant.
   * - Bank
     - ``qmux_bank`` (8)
     - Issue register, macro wrapper and read register with valid bit and lane tag, all placed in the pair channel.
   * - Bank arbiters
     - ``qmux_arb``
     - Eight arbiters, each granting one lane per cycle.
   * - Read crossbar
     - ``qmux_xbar``
     - A registered 8:1 select per lane, driven by the valid bits and lane tags of the bank read registers.
   * - Walker
     - ``qmux_walker`` (per lane)
     - Grant, entry prefetch, subheader sizing, fit and truncation, one bank request per cycle, credit count.
   * - Packer
     - ``qmux_packer`` (per lane)
     - Step and word queues, aligner, padding, output buffer and the encoder link.
   * - Register bridge and file
     - ``qmux_cfg_bridge``, ``qmux_regs``
     - Four-phase crossing from ``cfg_clk`` and the register map.
   * - Resets
     - ``qmux_reset_sync``
     - Reset synchronizers built from ``qmux_sync``.

``qmux_sync`` is the only synchronizer and ``qmux_clock_gate`` the only clock gate in the design.

A lane is one walker and one packer.
They are placed far apart, so they exchange only registered signals: steps from the walker, and a pulse for each step taken and each beat sent from the packer.

Bank arbitration
----------------

Each bank arbiter grants the requesting lane whose grant has the highest priority and uses round robin among lanes of equal priority, in the manner of the output-channel arbiter of "Mesh-of-Tree Based Scalable Network-on-Chip Architecture" (section IV.B).
After every grant the bank's rotation moves to the lane after the winner, so the winner goes behind every other lane.
A bank claimed by a DMA write grants no lane in that cycle.
The priority compare is done once at dispatch, and the arbiters see only registered rank bits and a registered precedence matrix that holds the rotation.

Priority is strict.
A lane of higher priority, or a stream of DMA beats to one bank pair, can hold a lane off a bank for as long as it continues.
The scheduler sets priorities knowing this, and the limits among equal priorities are given in the Quetzal-MUX interface document, section Where requests meet.

Request loop and read pipeline
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - t
     - Walker request register. All eight arbiters grant, and the walker chooses its next request between precomputed candidates.
   * - t+1
     - Bank issue register drives the macro pins.
   * - t+2
     - Macro clock edge. Read data follows about 218 ps later.
   * - t+3
     - Bank read register in the pair channel, with valid bit and lane tag.
   * - t+4
     - Crossbar register of the lane, which is the aligner's input.

A request reaches the aligner four cycles after it is granted, which leaves one cycle of the five-cycle limit for a repeater stage.
Every lane issues in address order and every path has a fixed length, so each lane receives its words in order.

The loop in cycle t is the critical path of the design, and byte order depends on it closing in one cycle.
The walkers' request engines and the eight arbiters are placed as one cluster in the channel between the bank rows, and only registered issue signals leave it for the banks.

Credits
=======

Credits count output beats, not words read.
The walker tracks the output byte position p of the block, which it knows because it sizes every subheader and decides truncation.
A step that moves p from p0 to p1 takes ceil(p1/16) - ceil(p0/16) credits (0, 1 or 2), so subheaders, payload, padding and the final partial beat are all counted.
The count starts at ``BUFFER_BEATS`` (12), and each beat that moves to the head of the output stage returns one credit.
The beat register behind the head therefore counts as buffer space, and the buffer and that register together never hold more than ``BUFFER_BEATS`` beats.

Steps are bounded apart from credits.
The walker counts its outstanding steps (one more for each step issued, one less for each step pulse) against ``STEP_DEPTH`` (8), the depth of the packer's step and word queues.
This bound is needed because beats and steps do not keep a fixed ratio (see the Quetzal-MUX design review, cases R1 and S2).

The walker stops issuing when its credit count is at most ``CREDIT_STOP`` (2) or its outstanding steps reach ``STEP_DEPTH``.
The stop flag is a register computed from the next-state counts, and its compare is the last step of the request loop.

The packer takes at most one step per cycle and writes one beat per cycle.
A step that completes two beats costs it one extra cycle.
A last step that starts late in a beat can complete three (two full beats and the final partial one, for example a 19-byte step that starts at residue 15), and the packer then spends two extra cycles on it.
Its credits still follow the ceiling count above, because the partial beat was counted when the block reached it.

An idle lane with an empty packer holds exactly ``BUFFER_BEATS`` credits and no outstanding step, and an RTL assertion in the top checks this.
Further assertions check that the output buffer and both packer queues never overflow.

B1 site
-------

Change A of the B1 stepping raises the stop threshold from 2 to 3.
The compare lies on the loop path, so the stop flag must keep at least 60 ps of setup slack in the base design for the change to land there with spare cells.
The buffer cannot be deepened in B1, so the base design carries the throughput margin for both (section Sizes and margins).

Change B needs a truncation event per lane and a write-one-to-clear status bit.
Both exist in the base design. Each walker registers a truncation pulse, and the STATUS register already has a decoded write strobe for its write-one-to-clear bits.
The new bit needs one spare flop and about ten gates.

B1 revision
===========

B1 is a metal-only respin of the base design with two changes.
Every base cell keeps its place, and the new logic is built from spare cells (section Spare cells) joined by new wiring.
The B1 RTL is the frozen base RTL with ``eco/b1.patch`` applied, which ``make b1-rtl`` does on a copy in ``build/b1/``.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Base
     - B1
   * - Stop threshold (``CREDIT_STOP``)
     - 2 credits
     - 3 credits
   * - STATUS bit 2
     - Reads 0
     - TRUNC, sticky and write-one-to-clear

Change A sets ``CREDIT_STOP`` to 3, so a walker stops issuing bank requests when its credit count is at most 3 instead of 2.
Only the constant of the stop compare changes.
The buffer keeps its ``BUFFER_BEATS`` and the queues their ``STEP_DEPTH``, so the walker commits one beat less ahead of the encoder and the credit window is one beat shorter.
Section Credit window and throughput derives the throughput of each revision.
Change A assumes one more register stage on the encoder link, as described in the Quetzal-MUX integration notes, section B1 stepping.

Change B adds STATUS.TRUNC, which is set in every cycle in which a walker's truncation pulse is high on any lane, the same pulse that counts in TRUNC_N.
It is built like DESC_ERR and DMA_ERR, with the event ORed into the held bit after the clearing write has masked it, so a truncation in the cycle of a write of 1 leaves the bit set.
The bit is a plain flop with a synchronous reset on the free-running ``core_clk`` and no clock gate, because it is realized with a spare flop on an ungated leaf.
The gate-level change may use at most 30 spare gates for it.

Resets
======

Each domain has its own reset pin, and its clock must run while the pin is low.
Each pin passes through a two-flop synchronizer.
The core domain registers the synchronized reset once more before it is spread, so it enters reset at the third ``core_clk`` edge after ``core_rst_n`` falls and leaves it at the third edge after the pin rises.
The cfg domain enters reset at the second ``cfg_clk`` edge after ``cfg_rst_n`` falls and leaves it at the second edge after the pin rises.

The extra core register has one copy for the logic and one for each handshake output of the core domain (``grant_ready``, ``dma_ready`` and each ``encN_valid``), placed at its pins.
One reset net cannot reach both die edges within the output budgets (run r06 missed by 129.5 ps on ``enc2_valid``), while the copies see the same value in every cycle.
No flop has an asynchronous reset, because the kit's scan flops have none, and every other flop resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Source and scope
   * - ``core_rst``
     - ``core_rst_n`` synchronized into ``core_clk`` and registered once more. Every core flop except the core half of the bridge. Its copies gate the core handshake outputs.
   * - ``cfg_rst_s``
     - ``cfg_rst_n`` synchronized into ``cfg_clk``.
   * - ``cfg_rst_n`` in ``core_clk``
     - ``cfg_rst_n`` synchronized into ``core_clk``. The answer and the ready flag.
   * - Bridge reset request
     - A ``cfg_clk`` flop, set by ``cfg_rst_s`` and held until the answer is seen back in ``cfg_clk`` with ``cfg_rst_s`` low. A cfg reset seen while an answer is shown sets a second flop, which raises the request again once the answer has gone.
   * - ``bridge_core_rst``
     - The bridge reset request synchronized into ``core_clk``. The core half of the bridge.
   * - Answer
     - A ``core_clk`` flop, set while ``bridge_core_rst`` is high, ``cfg_rst_n`` is seen high in ``core_clk`` and the request synchronizer is low, and held until ``bridge_core_rst`` falls.
   * - Ready flag (``bridge_core_ready``)
     - A ``core_clk`` flop, set with the answer and cleared by ``core_rst`` while ``cfg_rst_n`` is seen low in ``core_clk``. The core half performs an access only while it is set.
   * - ``bridge_cfg_rst``
     - ``cfg_rst_s``, the bridge reset request or its second flop, or the answer synchronized back into ``cfg_clk``. The cfg half of the bridge.

The request flop keeps a short cfg reset from being missed by the core half, whatever the phase of the two clocks.
The core half of the bridge therefore enters reset only after the cfg half, and the cfg half leaves reset only after the core half has left it.
An answer is given only after the last cfg reset and after the cfg half's request flag has been seen low, so a stale answer never ends a later request.
Every handshake output is gated with the reset of its domain (``grant_ready``, ``dma_ready`` and each ``encN_valid`` with ``core_rst``, ``cfg_ack`` with ``bridge_cfg_rst``), so no port completes a transfer while the logic behind it is in reset.

At power-up the flops without a reset (the cfg half's request flag and held fields, the request synchronizer and the flops of the handover) can hold any value.
Both reset pins are then low, so the core reset sees ``cfg_rst_n`` low and clears the ready flag, and the core half performs no access until a complete handover has reset the cfg half, in whichever order the pins rise.
The cfg reset pin must therefore stay low for several ``core_clk`` cycles while the core domain is in reset, which two ``cfg_clk`` periods give at the clocks of the integration notes.

Reset of the core domain alone
------------------------------

In-flight grants, DMA beats and blocks are dropped, the register file returns to its reset values and ``grant_ready``, ``dma_ready`` and every ``encN_valid`` go low.
The macros are kept idle while the domain is in reset, so a DMA write that has not been performed by the first cycle of reset is dropped, even one already at the macro pins.
A block cut off by the reset is not finished on its link.
The bridge keeps its state.
A register access that the core half has already performed completes once, with the data it read, and an access not yet performed waits until the core domain leaves reset.

Reset of the cfg domain alone
-----------------------------

The bridge returns to idle, ``cfg_ack`` goes low and ``cfg_rdata`` is cleared.
The datapath and the register file run on.
A request that was taken before the reset and is held across it is not performed again, because the cfg half waits to see ``cfg_req`` low first.
That condition has no reset, so a request raised while the port is in reset is taken once after it.

Register bridge
---------------

The cfg half registers ``cfg_req``.
It takes a request when it sees ``cfg_req`` high, is out of reset and has seen ``cfg_req`` low since it last took one.
It then captures ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` into hold registers and raises its request flag.
The core half synchronizes the flag, and when it sees the flag high with its own acknowledge flag low, ``core_rst`` low and the ready flag set, it performs the access on the register file for one cycle, captures the read data in a hold register and sets its acknowledge flag.
The cfg half synchronizes the acknowledge flag and, at the edge at which it arrives, loads ``cfg_rdata`` from the hold register and raises ``cfg_ack``.
The return to idle follows the four phases in the same way.
The read data are captured on writes as well, so a write returns the value that the register held before it.
The request and acknowledge flags cross through synchronizers, and the held address, write data, write enable and read data are stable whenever they are sampled.

Clocks and test
===============

``core_clk`` drives every register of the datapath, the ten macros and the register file.
``cfg_clk`` drives only the cfg half of the bridge.
Every crossing is bounded by one ``core_clk`` period.

Clock gating
------------

Clock gates (``ICGx1``, behind the ``qmux_clock_gate`` wrapper) gate data bits only: output buffer beats, word queue and aligner data, bank read data, DMA staging data and the data of an idle lane.
Valid bits, lane tags, DMA claims, counters and state machines stay on the free-running clock and are cleared in every cycle in which they are not loaded.
The wrapper ORs the domain's reset into every enable, so that gated flops see their reset.
The test enable of every gate is ``scan_en``.

Scan
----

Every flop becomes a scan flop (``SDFHx1``) in the synthesized netlist, before any step reads the constraints.
The scan enable has its own buffer tree in the flow, and with it the scan enable meets the 40% port budget at 943 ps (runs records r04 and r05).
The eight chains are not stitched yet, so in the current netlist ``scan_out`` is tied low and ``scan_in`` is unread.
When they are stitched, they will be balanced to within one flop and ordered by location after global placement.
A chain that crosses from ``cfg_clk`` to ``core_clk`` gets a lockup latch (``DLLx1``), no chain ends on the first stage of a synchronizer, and the spare flops are placed in the chains.

In the functional mode (``func``) ``scan_en`` is held at 0.
In the sign-off shift mode (``shift``) both clocks run at 10 ns and ``scan_en`` is held at 1.
OpenSTA as installed still clocks every flop behind the ``ICGx1`` gates in that mode, and sign-off checks that every register clock pin has a clock in each mode.
The flow's own constraints leave ``scan_en`` free, so that hold repair also covers the shift paths.
The outline reserves room for about 3,000 shift hold buffers.

Floorplan and clocking
======================

The outline is a rectangle twice as tall as wide at 52% utilization, counted as OpenROAD counts it (standard cells with spares, plus macros, over the core).
It is set from the synthesized area at 155.52 x 311.04 um (section Sizes and margins) and is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - North strip (about 76 um)
     - Packers and output stages of lanes 0 and 1, the register bridge and file, the reset synchronizers, and the pins of the register port, clocks, resets and scan.
   * - Bank field (about 192 um)
     - Eight banks as four facing pairs, two pairs in each of two rows. The pair channels hold the bank registers and the DMA staging. The walkers and arbiters lie in the channel between the rows, and the list macros beside the bank field next to them.
   * - South strip (about 38 um)
     - Packer and output stage of lane 2.
   * - West edge
     - Grant and DMA intake registers at their pins.
   * - East edge
     - Encoder pins in lane order, lane 0 northmost, each lane beside its own strip (lanes 0 and 1 beside the north strip, lane 2 beside the south strip), with each lane's output stage at its pins.

The strips share the height that the bank field leaves (about 114 um) by the lanes they hold, so the north strip gets two thirds of it.
The plan for four lanes split it evenly, and with three lanes the south strip held almost no cells while lane 2's packer, lane 1's packer and the crossbar crowded the pair channels and the east column of the bank field (runs r08 to r13, register map of run r13).

Data flows from west to east.
Grants and DMA beats enter on the west, read data leave the pair channels toward the lane strips, and every encoder link leaves on the east.
Each DMA data bit is registered at its pin and goes to the staging registers of all four bank pairs and to the list staging.
It gets one buffer for its loads in the west pair channels and one for those in the east, each at the centre of its loads, so that no net crosses the whole bank field from one driver.

The macro pins lie on the west edge of an unflipped macro, with the read data in the lower 37 um and the address and control pins in the top 6 um.
In each pair, the west bank is mirrored (MY) so that both pin edges face the pair channel.
The north row is also flipped (MX), so the address and control pins of both rows face the channel between the rows and the read pins of each row face its own lane strip.
The macros block M1 to M4, so wires that cross the bank field run on M5 to M7 over the macros.

Signals use M1 to M7.
M8 and M9 carry the power grid, and the block's supply pins are the M9 straps.
Over the standard cells, M9 straps reach the M1 and M2 rails through via stacks.
M8 straps run only over the macros, as part of each macro's grid, because M8 runs parallel to the rails and a strap there would cut the other net's rails off from their stacks.
All cells are LVT except on critical paths, where SLVT is allowed up to 25% of cells.

Macro clocking
--------------

The macro clock pins are taken off the tree before clock tree synthesis and joined to an early branch.
The branch is built from the register tree's buffer (``BUFx12f``): one buffer beside each macro clock pin, one at the centre of each bank row, and a trunk of buffers in the central channel.
The macros must be clocked at least 60 ps ahead of their issue registers at the FF corner, which is about 115 ps at SS.
The flow delays the branch toward 75 ps at FF on its own parasitic estimate, which leaves 15 ps above R7's 60 ps for the difference to the extracted layout.
Hung directly on the root, the branch was 113.5 ps ahead of the issue registers at FF (run r11), and about 257 ps ahead of the bank read registers at SS (run r10), so the bank read data needed 1,159 delay cells to hold at SS (run r11).
The flow adds a trunk buffer only while the least advance at FF stays at or above 75 ps, and stops with an error if the advance is under 60 ps before the first one.
The advance is set at FF because buffer delay roughly halves from SS to FF while the macros' typical-only 50 ps hold time does not.
The path from issue register to macro keeps over 600 ps of slack at SS, and the read path gains the advance.

Each bank's read registers stand in one column in the pair channel, beside the macro's read pins, placed before global placement and held there while the placer runs.
The bank's read gate hangs on the macro's clock buffer, sits in the middle of the column and drives the registers through one buffer per 32 registers.
The read registers then follow the macro by the gate's delay and one buffer.
On the register tree they followed their macro by up to 359 ps at SS and 243 ps at FF (run r15, global route), more than the macro's clock-to-output of about 196 ps with its early derate, so every read data bit needed delay cells for hold at both corners.
Left to the placer, the registers of every bank, the south row's too, sat 140 to 240 um up the die beside the crossbar (run r16), and the tree builder gave each read gate's branch 32 or 33 buffers to balance it against the register tree.
The gate's enable, a register one cycle ahead or the core reset, keeps over 200 ps of setup slack at SS for the earlier edge (run r17, global route).
The gate itself is an ``ICGx1`` that drives the four buffers over about 27 um of column, and it takes about 116 ps at SS, most of the registers' lag behind the macro (196.9 ps at SS and 112.6 ps at FF in run r17), which leaves about 16 ps of hold at SS on the macro's typical-only model.
FF hold on the macro inputs is checked at the first clock tree run, and the pair channels keep room for one hold buffer per macro input (1,252 inputs, clocks excluded) until that check passes.

Spare cells
-----------

A spare group holds an inverter, a buffer, NAND2, NOR2, AOI21, XOR2, an AO22 with an inverter (the kit has no MUX2 cell, so the two form one) and two scan flops, with inputs tied.
Groups are placed by script on a grid over the standard-cell area, at least two in every pair channel and extra groups beside each walker's credit logic and the register file.
Every flop must lie within 25 um of a group, measured centre to centre in Manhattan distance.
Spare flops are clocked by ungated clock leaves of their domain.

Sizes and margins
=================

Figures marked with a run come from the record of that run in runs/.
The others are estimates made before layout, and every figure on a path through a macro rests on its typical-only model.

Lane count and area
-------------------

The block was planned at about 50,000 cells with four lanes.
The first synthesis gave far more, mostly in the flops of the packers' twelve-beat buffers and queues, so ``LANES`` was set to the count that comes nearest 50,000.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Synthesis
     - Cells
     - Run
   * - Four lanes
     - 87,092
     - r01
   * - Three lanes
     - 67,706
     - r01
   * - Three lanes, RTL as built
     - 67,547
     - r05

Both counts include the ten macros.
The design stays about 35% over the planned 50,000 cells, and no function was cut to reduce it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (three lanes)
     - Value
     - Run
   * - Cells without buffers and ties
     - 62,794
     - r05
   * - Flops
     - 18,599
     - r05
   * - Logic area
     - 9,524 um2
     - r01
   * - Outline
     - 155.52 x 311.04 um
     - r05
   * - Utilization with spares
     - 52.6%
     - r05
   * - Spare groups
     - 261 (399.6 of 11,516.7 um2, 3.47%)
     - r05
   * - Largest flop-to-group distance
     - 17.8 um
     - r05

The outline follows from the synthesized area (r01, three lanes).
The logic takes 9,524 um2, the scan flops add 1,356 um2 (``SDFHx1`` is 0.073 um2 larger than ``DFFHQNx1``), spares at 3.1% add 348 um2, taps 116 um2 and the macros 12,640 um2.
The 23,984 um2 in all fill a core of about 46,100 um2 at 52%.
With a core margin of 2.16 um, a die twice as tall as wide is then 155.07 um wide, and the width is rounded up to a multiple of 1.08 um so that the height stays on the 2.16 um grid of rows and M4 tracks.

Bank field and channels
-----------------------

The core is 151.2 x 306.7 um.
Two rows of 84 um macros and a central channel of 24.3 um make a bank field of about 192 um, which leaves 114.4 um for the lane strips.
The central channel holds the three walkers and the eight arbiters.
The north strip holds two packers and the south strip one, so the south strip gets a third of that height (38.07 um, 141 rows) and the north strip the rest (76.38 um).
In run r13, where the strips were split evenly, each lane's packer and output stage took about 3,000 to 3,600 um2 with its buffers and clock tree, so both strips start at about 50 to 60% cell area.
Each lane's 160 encoder pins span about 30.5 um at a pitch of four M4 tracks (0.192 um), within the 33 to 35 um beside its strip.

Across the core, five macro widths (the four bank columns and the list macros, 16.72 um each), two pair channels of 20.52 um, a gap of 2.16 um between the pairs and a list channel of 7.56 um take 134.4 um.
The remaining 16.8 um is split between the west column (intake registers) and the east column beside the list macros.
A pair channel holds the registers of two banks, the DMA staging of the pair and the reserved hold buffers, about 420 um2, which needs about 8.3 um of width at 60% local utilization, so the 20.52 um channel has ample room.

Longest crossbar path
---------------------

The longest crossbar path runs from the read register of a south-row bank to the crossbar register of lane 0.
It crosses the bank field (about 192 um) and about 100 um from the west pair channel toward lane 0 in the taller north strip, about 294 um in all, on M5 or M7 over the macros.
With the kit's extraction values for M5 (about 19 ohm and 0.17 fF per um), the wire is about 5.6 kohm and 50 fF, so it needs three or four repeaters and costs about 160 ps at SS.
With clock-to-output, the 8:1 select, setup and 28 ps of uncertainty, the path uses about 350 ps of the 943 ps cycle.

Encoder ready
-------------

The ready of each encoder link arrives at 65% of the period, 613 ps after the mean register clock, which leaves about 300 ps at SS for the logic behind it, its setup and 28 ps of uncertainty.
With a single output register, the ready reached about 160 load enables through a buffer tree and a select, which took 160 to 200 ps.
Sign-off found these paths up to 18.6 ps short on the extracted layout of run r11, and with each lane's register placed at its pins they were still up to 7.4 ps short of it at global route in run r14.
In the output stage of two beat registers, the ready reaches the head select, its eight copies and four more flops per lane through one or two gates.
The link's outputs leave through the 2:1 select, within the 330 ps that the port budget leaves inside the block.
Driven by a single head select flop through a buffer tree, the select path took 284 ps from the launching clock at SS, which was 36 ps later than the budget's reference, and missed by 17.9 ps at global route (run r15).
The flow still budgets the ready 25 ps later than the specification, and hold on the ready keeps the specification's budget.

Credit window and throughput
----------------------------

The credit round trip is about nine cycles: four cycles from grant to the aligner's input, a cycle for the packer to take the step, two for the aligner and the buffer write, one to move the beat to the head of the output stage, and one for the registered beat pulse.
It is ten cycles with a repeater stage in the crossbar path.
The walker can commit ``BUFFER_BEATS`` - ``CREDIT_STOP`` beats ahead, ten in base and nine in B1.
The credits are held by the beats that the walker has charged and the output stage has not yet moved to its head.
A partial beat is charged when the block first reaches it, and its credit comes back only when that beat reaches the head at the end of the block.
While a block's last beat is open, which is the case on every long SDU whose bytes do not end on a beat boundary, the window is therefore one beat smaller, and the table gives that case.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Case
     - Window (beats)
     - Round trip (cycles)
     - Beats per cycle
   * - Base
     - 9
     - 9
     - 1.0 (link limit)
   * - Base with repeater stage
     - 9
     - 10
     - 0.9
   * - B1
     - 8
     - 9
     - 0.89
   * - B1 with repeater stage
     - 8
     - 10
     - 0.8

A lone lane on one long SDU in B1 reaches 1.0 beats per cycle only with no partial beat open (for example a payload at byte 3 behind a 3-byte subheader).

Eight bytes per cycle per lane is 0.5 beats per cycle, so the worst case leaves a factor of 1.6 for bank conflicts, lane start-up between blocks and short entries.
An eight-beat buffer would have left a window of four beats in B1 while a partial beat is open, less than 0.5 beats per cycle with a repeater stage.

A step stays outstanding for at least five cycles (four of read latency and one to be taken), plus the registered step pulse, so the eight queue entries sustain one step per cycle.

On the random-grant workload the RTL bench measures 14.06 bytes per cycle per lane and 42.18 in all over 3,686 cycles (bench run ``workload``, from commit b093933 on), against the specification's 8 bytes per cycle per lane.
With the B1 RTL and its stop threshold of 3, the same run gives 12.74 bytes per cycle per lane and 38.21 in all over 4,069 cycles (bench run ``workload`` with ``+revision=b1``, ``make bench-b1``).

List-read rate
--------------

Each list macro serves one read per cycle, so the two macros serve two entries per cycle for three lanes, or about 0.67 entries per cycle per lane when all three read at full rate.
A walker's two prefetch slots give a limit of about 0.33 entries per cycle, because a slot is requested again six cycles after its last request.
The response returns three cycles after the grant, the slot fills in the next cycle, the entry is sized in the one after, and the decision then frees the slot for the next request.
A lane therefore keeps 8 bytes per cycle only while its entries average at least 24 output bytes.
On the random-grant workload an entry averages about 660 output bytes, so list reads limit a lane only during a run of short control elements.

Spare-cell share
----------------

The cells of a group take 1.34 um2 in the kit's LVT library (two ``SDFHx1`` take 0.73 um2 of it), and about 1.5 um2 with its tie cells.
The placed design has 261 groups, 3.47% of the standard-cell area against the specification's 3% (r05).
They lie on a grid of 11.85 um, with two in every pair channel, extra groups beside the credit logic and the register file, and three more at flops that the grid did not reach.
On a square grid of pitch g, no point is more than g from a grid point in Manhattan distance, and the largest distance from a flop to a group is 17.8 um against the limit of 25 um (r05).

IR drop
-------

The limit is 2% of the 0.7 V typical supply on each rail, which is 14 mV.
The locked macro power is 6 mW for a bank and 3 mW for a list macro at full rate.
Sign-off adds it to the power that Liberty gives each macro at the workload's activity, about 3.0 mW, so a bank draws 9.0 mW (12.8 mA) and a list macro 6.0 mW (8.5 mA).
On the workload run the standard cells draw 26.8 mW, of which 7.3 mW is in the buffers of the clock tree, and the whole block draws 110.7 mW, or 158 mA on each rail.

The figures of this section are an estimate from run r14's database after clock tree synthesis, with every supply pin connected.
The power uses the activity of the workload run on that netlist (6 us, ``core_clk`` at 1.06 GHz) and the flow's placement parasitics, and the drop is solved by OpenROAD's ``analyze_power_grid`` with the kit's sheet and cut resistances (0.401 ohm a square on M8 and M9).
The sign-off power check extracts the parasitics of the routed wires, so it cannot run before the detailed route, and the signed-off figure must come from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Place (run r14 after the tree, estimate)
     - VDD
     - VSS
   * - Macro clock buffers at the rail ends of the pair channels
     - 6.9 mV (0.99%) at ``macro_clock_3`` (102.3, 149.3 um)
     - 13.6 mV (1.94%) at ``macro_clock_1`` (46.2, 149.0 um)
   * - Banks
     - 2.9 to 3.3 mV
     - 3.0 to 3.4 mV
   * - List macros
     - 3.9 to 4.0 mV
     - 4.1 mV
   * - Standard cells, median and 99th percentile
     - 0.5 and 2.3 mV
     - 0.6 and 3.3 mV

Before the tree (r14 after placement) the worst drop was 4.4 mV on VDD and 4.5 mV on VSS.
The tree's buffers at the ends of the channel rows tripled the VSS figure.

The block's supply pins are the M9 straps, 0.4 um wide at a pitch of 5.4 um for each net (10.8 um up to run r18), and sign-off holds each net at the supply along all of its pin shapes.
The straps therefore carry almost no current along their length, and the whole drop lies between a strap and the pins below it.
Note that the top level's feed points add their own drop to these figures.

A macro is 16.72 um wide, so one or two M9 straps of each net cross its eight M8 straps (four on a list macro).
Every bank has a single strap of one of its nets over it (VDD over banks 0, 2, 4 and 6, VSS over banks 1, 3, 5 and 7), and the busiest straps take 26 to 28 mA, which feed two banks and the cells along them.
A bank's current then passes through V8 arrays of 56 cuts (0.11 ohm), the 1.6 um M8 straps (0.25 ohm per um), 56 stacks of six cuts from M8 down to the M5 straps (4.7 ohm each, 0.23 mA on average and 0.39 mA at most), the 0.12 um M5 straps (3.9 ohm per um) and V4 into the macro's M4 supply strips.
With one group of layers made ideal at a time, the drop of bank 0 on VDD (3.3 mV) falls by 0.7 mV without M8 and V8, by 2.3 mV without M5 and its stacks to M8, and by 1.4 mV without V4 and the M4 strips, so most of it lies in the M5 straps and their stacks.
The path from M9 to a bank is about 0.26 ohm per rail, and about 0.48 ohm to a list macro, which is half as tall and has half as many M8 straps and stacks.
At 12.8 mA a bank would stay within 7 mV, half the limit, up to 0.55 ohm.

Over the standard cells, every crossing of an M9 strap with a rail of its net holds a stack from M2 to M9 of about 46 ohm.
It has two cuts each of V2, V3 and V4 (8.6, 8.6 and 5.9 ohm), a single V5 cut (11.8 ohm, the largest step) and two cuts each of V6, V7 and V8 (4.1, 4.1 and 3.2 ohm).
A stack carries 6.5 to 6.9 uA on average (0.3 mV), and the busiest one carries 84 uA (3.9 mV).
The rails are M1 and M2 in parallel, 27.9 ohm per um.
In the open rows of the strips, a rail is fed from both ends of every 10.8 um segment, and the segment adds about 0.25 mV at the average current.

Where a row ends at a macro, the end of the rail is fed from one side only, and the M9 pitch sets its length.
In the pair channels of banks 0 and 1 and of banks 4 and 5, whose rows run from 28.40 to 46.76 um, the only VSS strap over the rows is centred at 36.56 um, so the rail ends are 8.2 and 10.2 um from their stack.
The next VSS strap, centred at 47.36 um, begins 0.4 um beyond the row end, over the halo of bank 1.
In the pair channels of banks 2 and 3 and of banks 6 and 7 (84.51 to 102.87 um), the east ends of the VDD rails are 6.9 um from the strap centred at 95.96 um.
The macro clock buffers are placed at these ends, beside the macro clock pins.
From run r17 on, each bank's read registers, its read gate and the gate's four buffers stand in a column beside the read pins, in the same channels, and this estimate has not been repeated for that placement.

The worst drop, 13.6 mV on VSS at the macro clock buffer of bank 1 and a read clock buffer of bank 5 (46.2, 149.0 um), is 9.7 mV along 9.6 um of rail (268 ohm, about 36 uA) and 3.9 mV in the stack at 36.56 um.
The macro clock buffers at the other three ends of the west pair channels read 9.0 to 12.1 mV on VSS.
Of the 6.9 mV on VDD at the macro clock buffer of bank 3, 5.8 mV lies in the rail.
A cell that draws a current I at a rail end L um from its stack adds I x 27.9 ohm x L, so the 10.8 um pitch meets the limit with only 0.4 mV to spare at the VSS rail ends of the west pair channels.
Every cell that the route adds there, and the capacitance of the routed clock wires, counts against that margin first.

The routed layout of run r18, still at the 10.8 um pitch, dropped 16.8 mV (2.40%) on VDD at a clock tree load cell (102.4, 182.3 um) and 15.5 mV (2.21%) on VSS at a clock buffer (46.2, 227.3 um) in sign-off, both at rail ends in the pair channels.
The cells and clock wires that the route added there took more than the 0.4 mV of margin.
The straps therefore stand 5.4 um apart for each net from run r21 on, which roughly halves the length of every rail end.
In the west pair channels the VSS rail ends are then 2.8 and 4.8 um from their stacks, and in the east pair channels the VDD rail ends are 0.1 and 4.2 um from theirs.
The figures of the 10.8 um grid above (stack count, rail segments and currents) are not repeated for it.
On run r21's routed layout the worst VSS drop (2.26%) stood at a dummy load of the clock tree at the east end of a rail in the list channel, 3.8 um past the last VSS stack of its row, and on run r24's (2.06%) at the level-4 clock buffer beside it.
The clock tree's cells switch every cycle, so the flow moves every cell that drives a clock net, and every dummy load, whose centre lies more than 1.35 um past the last stack of either net in its row back within that reach before the repair after the tree (``flow/rail_ends.tcl``); 1.35 um past a stack gives the rail resistance of a point midway between two stacks of one net.
On run r25's final base sign-off then found 0.86% on VDD and 1.43% on VSS, on run r26's 0.86% and 1.42%, on run r30's 0.86% and 1.43%, on run r31's 0.86% and 1.43%, and on run r32's routed layout 0.90% and 0.84%.

Verification
============

Reference model
---------------

The Python reference model (``model/qmux_model.py``) takes the PDU buffer, the list memory and a sequence of descriptors and gives, for each descriptor, the transport block byte for byte, its truncation flag and its tag, or no block for an error descriptor.
It follows the formats of the Quetzal-MUX interface document.
For each stepping (``--revision base`` or ``b1``) it also gives the stop threshold with the credit rules of section Credits, and STATUS cycle by cycle, where only B1 has the TRUNC bit.
It leaves out time: lane assignment, the order between lanes, the credit loop, back-pressure, DMA timing (it reads a memory image), the other registers and resets.

``model/gen_cases.py`` writes the test cases under ``tests/cases/``, each with the buffer and list images, the descriptors in offer order, the expected beats and a summary.
``model/check_cases.py`` runs the model again on every committed case and fails on any difference.
The testbench loads the images through the DMA port and matches blocks to expected blocks by tag, which is unique within a case, because the order between lanes is free.

Formal models
-------------

Two Murphi models check the protocols that order the data, at the smallest size at which requests collide.
You run them with ``make model``, outside CI, using Rumur with four threads, and each must finish within five minutes.
Each counterexample that a model finds becomes a bench case.
Neither model has a liveness property, because Rumur checks one in a single-threaded pass after the search, and deadlock is found by Rumur's own deadlock check instead.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Model
     - Covers
     - Leaves out
   * - ``bank_protocol``
     - Two lanes and one bank pair: word requests in address order, per-bank arbitration by priority and then round robin, DMA claims, the fixed-length read pipeline and the return to each lane. Properties: words reach each lane in order, at most one bank returns to a lane in a cycle, a lane loses at most once in a row to a lane of equal priority, no deadlock.
     - Data values, rows and list reads, resets and registers, priorities beyond two levels, and more lanes and banks. A lane that can hold back its next request in any cycle stands in for the credit loop. Starvation by a higher priority or by DMA is allowed and not checked.
   * - ``credit_loop``
     - The walker-to-packer loop cycle by cycle on byte positions, at thresholds 2 and 3: credits by output beats, outstanding steps against the queue depth, the packer's take of one step per cycle with an extra cycle for a step that completes two beats, the output buffer and an encoder that can stall in any cycle. Each start state draws its SDUs from one family: 1-byte, aligned 16-byte, 8-byte at offset 12, aligned 17-byte, or 1-byte and aligned 16-byte back to back. Properties: no buffer or queue overflow, no deadlock, full credit and no outstanding step when idle.
     - Byte values, the bank field and list memory, more than one lane, resets, mixed SDU families in one block, and steps that complete three beats (the bench case ``truncation`` contains one).

Both models were run with no error.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time
     - Result
   * - ``bank_protocol``
     - 2,246,032
     - 109 s
     - no error
   * - ``credit_loop``
     - 9,998,458
     - 135 s
     - no error

Testbench
---------

The self-checking testbench is written from this specification and the interface document by an author other than the RTL's.
It checks at the ports and at the chip enables of the macro models, and internal properties are RTL assertions.
The gate-level runs start from random flop states, so a flop that misses its reset shows there.
The bench takes the stepping as ``+revision=base`` (the default) or ``+revision=b1``, and the B1 bench runs every run below with ``+revision=b1``, together with ``trunc_status``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Purpose
   * - ``workload``
     - Random-grant workload with every encoder ready. Measures throughput and gives the activity for power.
   * - ``backpressure``
     - Random ``encN_ready`` stalls on every lane.
   * - ``dma_traffic``
     - DMA writes during traffic, then grants that read the new data, and a list beat during walks.
   * - ``truncation``
     - Padding limits, truncation, error descriptors, TRUNC_N and STATUS.
   * - ``registers``
     - Every register across the clocks, with traffic running.
   * - ``core_reset``
     - Core reset alone in mid-traffic at several phases within a cycle, then an access on every port in the first cycle after it ends.
   * - ``cfg_reset``
     - cfg reset alone at several phases, during and between accesses, then an access in the first cycle after it ends.
   * - ``r1_credits``
     - 1-byte SDUs, aligned 16-byte SDUs and 8-byte SDUs at offset 12, with the encoder stalled and released.
   * - ``r2_adjacent``
     - Two lanes walking adjacent banks with gaps.
   * - ``r5_bridge``
     - Core reset pulse swept across the acknowledge window in steps of about 0.2 ns.
   * - ``s2_seventeen``
     - Word-aligned 17-byte SDUs with the encoder stalled and released.
   * - ``trunc_status``
     - STATUS.TRUNC of the B1 stepping: set by a truncation on each lane, kept by writes of 0, cleared by a write of 1, and set by a truncation in the cycle of the clearing write. In base the bit must read 0.

Random-grant workload
---------------------

The buffer and list memory are preloaded, grants are offered back to back and every encoder is always ready.
Transport-block sizes are drawn uniformly from 256 to 4,096 bytes.
One SDU in eight is a control element or RLC control PDU of 1 to 8 bytes, and the rest are 16 to 1,500 bytes at random byte addresses.
In most grants the list fills its block exactly, in one grant in eight it leaves 1 to 64 bytes of padding, and in one grant in sixteen it overflows.

Throughput counts every byte delivered on the encoder links, from the edge at which the first grant is taken to the last end beat.
``bytes_per_cycle`` is that byte count divided by the number of ``core_clk`` cycles, and ``lane_bytes_per_cycle`` is ``bytes_per_cycle`` divided by ``LANES``.
The specification requires at least 8 bytes per cycle per lane.
The bench prints ``FIGURE lane_bytes_per_cycle``, ``FIGURE bytes_per_cycle`` and ``FIGURE cycles``, and the measured figures are given in section Credit window and throughput.

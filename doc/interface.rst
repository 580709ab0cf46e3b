=====================
Quetzal-MUX interface
=====================

This document defines what you see at the ports and registers of ``qmux``.
Everything a testbench needs to check the block from outside is here.
How the block produces it is described in the Quetzal-MUX specification.

The block is built with three lanes (``LANES`` = 3) and has the encoder links ``enc0`` to ``enc2``.
In the tables, ``N`` is a lane number from 0 to 2.

Ports
=====

Every port begins with the prefix of its interface.
The two reset pins are asynchronous and active low.
Every other input is sampled on the rising edge of the clock named beside it.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Datapath, memories and register file.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Resets the core domain.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Resets the register port and the register bridge.
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Access request, four-phase.
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - Byte address. Bits [1:0] are ignored.
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Access done. Read data is valid while it is high.
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data. Holds until the next acknowledge.
   * - ``grant_valid``
     - in
     - 1
     - ``core_clk``
     - A descriptor is offered.
   * - ``grant_desc``
     - in
     - 128
     - ``core_clk``
     - Descriptor (section Descriptor).
   * - ``grant_ready``
     - out
     - 1
     - ``core_clk``
     - The block takes the descriptor at this edge.
   * - ``dma_valid``
     - in
     - 1
     - ``core_clk``
     - A DMA write beat is offered.
   * - ``dma_addr``
     - in
     - 11
     - ``core_clk``
     - Beat address (section DMA writes).
   * - ``dma_data``
     - in
     - 256
     - ``core_clk``
     - Beat data.
   * - ``dma_ready``
     - out
     - 1
     - ``core_clk``
     - The block takes the beat at this edge.
   * - ``encN_valid``
     - out
     - 1
     - ``core_clk``
     - A beat of lane N is offered to the encoder.
   * - ``encN_ready``
     - in
     - 1
     - ``core_clk``
     - The encoder takes the beat.
   * - ``encN_data``
     - out
     - 128
     - ``core_clk``
     - Beat bytes, byte i in bits [8i+7:8i].
   * - ``encN_bytes``
     - out
     - 5
     - ``core_clk``
     - Valid bytes in the beat, 1 to 16.
   * - ``encN_sop``
     - out
     - 1
     - ``core_clk``
     - First beat of a transport block.
   * - ``encN_eop``
     - out
     - 1
     - ``core_clk``
     - Last beat of a transport block.
   * - ``encN_tag``
     - out
     - 23
     - ``core_clk``
     - Grant tag (section Encoder links).
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - Scan enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - Scan chain inputs, one per chain. Unread in the current netlist.
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - Scan chain outputs. Tied low in the RTL and in the current netlist, because the chains are not stitched yet.

Handshakes
==========

The grant, DMA and encoder ports are valid/ready interfaces.
A transfer takes place at a rising edge of ``core_clk`` at which valid and ready are both high.
The sender must hold valid and its fields until that edge.
No ready output depends combinationally on its valid input, and no valid output on its ready input.

While a domain is in reset, its handshake outputs (``grant_ready``, ``dma_ready``, every ``encN_valid`` and ``cfg_ack``) are low, so no transfer completes.
The core domain enters reset at the third ``core_clk`` edge after ``core_rst_n`` falls and leaves it at the third edge after the pin rises.
The cfg domain enters reset at the second ``cfg_clk`` edge after ``cfg_rst_n`` falls and leaves it at the second edge after the pin rises.
``grant_ready`` is high in the first cycle after the core domain leaves reset, because CTRL is then at its reset value.
The Quetzal-MUX specification, section Resets, gives the detail.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``:

1. You raise ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and hold all four.
2. The block performs the access in the core domain and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid from the same edge.
3. You drop ``cfg_req``. The fields may change from the next edge.
4. The block drops ``cfg_ack``. You may raise ``cfg_req`` again from the next edge.

Every access is acknowledged, including one to an unmapped address.
Outside resets, ``cfg_ack`` rises at most five ``cfg_clk`` periods and three ``core_clk`` periods after ``cfg_req`` rises, or six and four when each synchronizer resolves one edge late.
The block takes one ``cfg_clk`` edge to sample the request and one to raise its flag, two ``core_clk`` edges to synchronize the flag and one to perform the access, and two ``cfg_clk`` edges to synchronize the acknowledge and one to raise ``cfg_ack``.
``cfg_rdata`` keeps its value until the next acknowledge.
A write returns in ``cfg_rdata`` the value that the register held before the write.

You must follow these rules as the requester:

* Raise ``cfg_req`` only while ``cfg_ack`` is low.
* Hold ``cfg_rst_n`` low for at least two ``cfg_clk`` periods.
* After power-up, keep ``cfg_req`` low for at least one ``cfg_clk`` edge before the first request.

The block takes a request when it has seen ``cfg_req`` low since it last took one, and this condition is not reset.
A request raised while the port is in reset is therefore taken once, after the reset ends.
A request that was taken before a reset of the port and is held across it is never taken again, and only a new rise of ``cfg_req`` after it has been low starts the next access.
A request raised in the first cycle after the reset ends is taken.
Its acknowledge can come a few cycles later than usual, because the port stays in reset until the core half of the bridge has been reset and released.

While the port is in reset, ``cfg_ack`` is low.
``cfg_rdata`` may change in the first ``cfg_clk`` cycle of the reset and is 0 from the second.

Descriptor
==========

``grant_desc`` carries one grant.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - user
     - User identity, copied to the tag.
   * - [19:16]
     - HARQ process
     - Copied to the tag.
   * - [37:20]
     - TBS
     - Transport-block size in bytes, 1 to 262,143.
   * - [46:38]
     - pointer
     - First list entry, 0 to 511.
   * - [55:47]
     - length
     - Number of list entries, 0 to 511. A length of 0 gives a block of padding only.
   * - [58:56]
     - priority
     - Bank arbitration priority, 7 highest. Copied to the tag.
   * - [127:59]
     - reserved
     - Ignored.

Each descriptor taken goes to the lowest-numbered lane that is enabled in CTRL and free, and its block leaves on that lane's encoder link.
A lane is free once its walker has issued the last step of its block, so that block can still be waiting in the lane's output buffer when the next descriptor goes to the lane.
Blocks on one link leave in the order in which their descriptors were taken.

The intake holds one descriptor at a time.
``grant_ready`` is low for at least one cycle after every accepted descriptor.
When another enabled lane is free, it is low in exactly one cycle.
Otherwise it rises two cycles after a lane becomes free, which is at the latest the edge at which that lane's last end beat is taken.
A descriptor that is accepted while a lane is free, and finds every enabled lane disabled before it is dispatched, waits in the intake with ``grant_ready`` low until a lane is enabled.

A descriptor is in error when TBS is 0 or when pointer + length is greater than 512.
An error descriptor is accepted and dropped.
It gives no transport block, sets STATUS.DESC_ERR and counts in GRANTS.

List entry
==========

The list memory holds 512 entries of 64 bits.
Each entry describes one MAC SDU or one fixed-size control element.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [14:0]
     - address
     - Byte address of the payload in the PDU buffer.
   * - [30:16]
     - length
     - Payload bytes, 0 to 32,767.
   * - [37:32]
     - LCID
     - Logical channel identity or control element type.
   * - [40]
     - control element
     - 1 for a fixed-size control element (no L field).
   * - others
     - reserved
     - Ignored.

The payload is read at byte addresses ``address``, ``address`` + 1 and onwards, modulo 32,768.
PDU buffer byte ``b`` is byte ``b[3:0]`` of word ``b[14:4]``, and byte j of a word is bits [8j+7:8j].

Transport blocks
================

A transport block is built from the descriptor's list entries in list order.
Each entry gives one subPDU, made of a subheader followed by the payload.
The subheader forms are those of 3GPP TS 38.321 (section 6.1.2, with the fields of section 6.2.1).
The first byte carries R in bit 7, F in bit 6 and the LCID in bits 5 to 0.

.. list-table:: Subheaders
   :header-rows: 1
   :widths: 32 12 56

   * - Entry
     - Bytes
     - Subheader bytes, first byte first
   * - control element (bit 40 = 1)
     - 1
     - ``LCID``
   * - SDU, length below 256
     - 2
     - ``LCID``, ``L[7:0]``
   * - SDU, length 256 or more
     - 3
     - ``0x40 | LCID``, ``L[15:8]``, ``L[7:0]``
   * - padding
     - 1
     - ``0x3F`` (LCID 63), then zero bytes

L is the entry's length.
A zero-length SDU gives its two-byte subheader and no payload, and a zero-length control element gives its one-byte subheader.

A subPDU is placed when all of it (subheader and payload) fits in the bytes of the block that remain.
The first subPDU that does not fit ends the list.
It and every later entry are dropped, and the block counts as truncated.
If R bytes of the block remain after the last subPDU placed and R is at least 1, the block ends with the padding subheader and R - 1 zero bytes.
When R is 0 there is no padding.

The block places entries in list order and never moves a control element.
Because 38.321 places downlink control elements ahead of every SDU, you must put them first in the list.

Encoder links
=============

Lane N sends each transport block on encoder link N as a run of beats.
Byte 0 of a block is byte 0 of its first beat.
Every beat but the last carries 16 bytes.
The last beat carries the rest (``encN_bytes`` from 1 to 16), and its unused bytes are 0.
``encN_sop`` marks the first beat and ``encN_eop`` the last, and a one-beat block has both.

``encN_tag`` is driven on every beat of a block with the grant's fields:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tag bits
     - Field
   * - [15:0]
     - user
   * - [19:16]
     - HARQ process
   * - [22:20]
     - priority

While ``encN_valid`` is high and ``encN_ready`` is low, every ``encN`` output holds.
Blocks on one link never interleave, but there can be idle cycles between the beats of a block.

Each lane reads ahead of its link into an output buffer, and it stops issuing bank requests when the room left in the buffer, after the beats already requested, is at most the stop threshold.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Revision
     - Stop threshold
   * - Base
     - 2 free beats
   * - B1
     - 3 free beats

The threshold changes neither the handshake nor the contents of a block, only how far a lane reads ahead, so beats can be spaced differently in the two revisions.

DMA writes
==========

A DMA beat writes either two PDU buffer words or four list entries, chosen by ``dma_addr[10]``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - ``dma_addr[10]``
     - Target
     - Data
   * - 0
     - PDU words 2k and 2k + 1, with k = ``dma_addr[9:0]``. These lie in banks 2p and 2p + 1 at row k >> 2, with p = k mod 4.
     - Word 2k from ``dma_data[127:0]``, word 2k + 1 from ``dma_data[255:128]``.
   * - 1
     - List entries 4j to 4j + 3, with j = ``dma_addr[6:0]``.
     - Entry 4j + i from ``dma_data[64i+63:64i]``, i from 0 to 3.

A list beat takes two cycles, so ``dma_ready`` is low in the cycle after a list beat is accepted.
A list beat with ``dma_addr[9:7]`` nonzero is accepted and dropped, and it sets STATUS.DMA_ERR.
Apart from these cases and reset, ``dma_ready`` is high.

Registers
=========

The registers lie in the core domain and are reached through the register port.
Unmapped addresses read 0 and ignore writes, and writes to read-only registers are ignored.
Bits that a register does not list read 0, and writes to them are ignored (CTRL [31:3], LANE_BUSY [31:3] and STATUS above its listed bits).
Counters are 32 bits wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x514D0103
     - [31:16] 0x514D, [15:8] revision 1, [7:0] ``LANES`` (3).
   * - 0x04
     - CTRL
     - RW
     - 0x7
     - [2:0] LANE_EN, one bit per lane.
   * - 0x08
     - STATUS
     - W1C
     - 0
     - [0] DESC_ERR, [1] DMA_ERR, [2] TRUNC in B1 (reads 0 in base). Writing 1 clears a bit.
   * - 0x0C
     - LANE_BUSY
     - RO
     - 0
     - [2:0] lane busy. Its walker holds a grant or its output still holds beats of a block. A lane can take a descriptor while its bit is 1.
   * - 0x10
     - GRANTS
     - RO
     - 0
     - Descriptors accepted, error descriptors included. A descriptor is counted in the cycle after it is accepted.
   * - 0x14
     - SCRATCH
     - RW
     - 0
     - 32 bits with no effect.
   * - 0x20 + 4N
     - BLOCKS_N
     - RO
     - 0
     - Transport blocks whose end beat lane N delivered.
   * - 0x30 + 4N
     - TRUNC_N
     - RO
     - 0
     - Truncated transport blocks of lane N.

A lane whose LANE_EN bit is 0 gets no new grant, and a block in progress on it finishes.
LANE_BUSY bit N rises at the second edge after the acceptance of a descriptor that goes to lane N (later if the descriptor waits in the intake), and it falls at the edge at which the lane's last end beat is taken.
BLOCKS_N counts a block in the cycle after its end beat is taken.
TRUNC_N, and STATUS.TRUNC in B1, count a truncated block after its descriptor is accepted and before its end beat is taken.

In the B1 revision, STATUS.TRUNC is set when any lane truncates a block (section Transport blocks), at the same edge at which that lane's TRUNC_N counts it.
It stays 1 until you write 1 to bit 2.
A truncation in the cycle in which the core domain performs that write wins, and the bit stays 1, as for the other STATUS bits (section Where requests meet).
In the base revision bit 2 reads 0 and a write to it has no effect.
B1 changes no other register, and ID reads the same in both revisions.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource.
Where it says the order is free, a testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes request one bank in one cycle.
     - The bank grants one lane, and the other asks again in the next cycle. The lane whose grant has the higher priority wins. Among equal priorities the bank's round robin moves past each winner. While only lanes of equal priority request the bank, a lane loses at most once in a row to one other lane and at most twice in a row to two. A lane of higher priority, or a stream of DMA beats to the bank's pair, can hold a lane off the bank for as long as it continues. Each lane still receives its own words in address order. The relative order of blocks on different lanes is free.
   * - A DMA write and a lane read on one bank.
     - The DMA write wins its two banks for one cycle and the lane read waits. A PDU beat accepted at edge a is written to its banks at edge a+3, where cycle k is the cycle that ends at edge k. A read of one of those banks granted up to cycle a+1 returns the old word, a read in cycle a+2 is held off by the claim, and a read granted from cycle a+3 on returns the new word. The grant cycle is not seen at the ports, so a block can mix old and new words. You must not rewrite a region that an accepted grant still reads. A grant accepted after a DMA beat was accepted reads that beat's data, PDU words and list entries alike.
   * - A DMA list write and a walker read on one list macro.
     - The DMA write wins and the read waits. A list beat accepted at edge a writes entries 4j and 4j + 1 at edge a+3 and entries 4j + 2 and 4j + 3 at edge a+4, and both list macros refuse walker reads in cycles a+2 and a+3. A walker that reads an entry of the beat can therefore see the four entries partly updated. You must not rewrite the list of an accepted grant. A stream of list beats can hold every walker off for as long as it continues, as a stream of PDU beats can hold a lane off its banks.
   * - Two walkers read one list macro.
     - The macro serves one read per cycle, in round-robin order among the lanes. Both reads complete.
   * - A grant is offered while no enabled lane is free.
     - ``grant_ready`` stays low and the descriptor waits at the port. If every lane is disabled in CTRL, it waits until a lane is enabled. A descriptor already accepted waits in the intake in the same way.
   * - A CTRL write clears the LANE_EN bit of a lane while a descriptor is accepted.
     - Whether a descriptor accepted before ``cfg_ack`` of the write rises goes to that lane is free. No descriptor accepted after ``cfg_ack`` rises goes to it.
   * - The core domain enters reset with grants, DMA beats and blocks in flight.
     - Every grant taken and not finished is dropped, and a block in progress stops without its end beat. The PDU buffer and list memory keep their contents. A DMA write that has not been performed when the domain enters reset is dropped. A PDU beat accepted at edge a is written only if the domain enters reset at edge a+3 or later. Of a list beat, entries 4j and 4j + 1 need the same, and entries 4j + 2 and 4j + 3 need edge a+4 or later.
   * - A register access while the core domain is in reset.
     - An access that the core domain had already performed completes once, with the data it read. An access not yet performed waits and is performed after the core domain leaves reset, on the reset register values. A write performed just before the reset is overwritten by the reset values.
   * - A register access while the register port is in reset.
     - ``cfg_ack`` is low, and ``cfg_rdata`` is 0 from the second cycle of the reset. A request that was taken before the reset and is held across it is never taken again. A request raised during the reset is taken once after it. Whether an access that was under way when ``cfg_rst_n`` fell was performed is free, but it is never performed twice and it is not acknowledged after the reset.
   * - A STATUS bit is set by an event and cleared by a write in one cycle.
     - The set wins and the bit stays 1.
   * - A counter is read while it counts.
     - The read returns the count at the start of the cycle in which the core domain performs the access. An event in that cycle is counted after it. The 32 bits are read in one cycle, so they never mix two counts.

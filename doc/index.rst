===========
Quetzal-MUX
===========

Quetzal-MUX is the downlink MAC transport-block multiplexer of the baseband SoC, built as one flat ASAP7 block.
These documents describe it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - `Quetzal-MUX specification <specification.rst>`_
     - What the block does and how it is built: operation, memories, units, credits, resets, clocks and test, floorplan, sizes and margins, and verification.
   * - `Quetzal-MUX interface <interface.rst>`_
     - Ports, handshakes, data formats, registers, and the outcome wherever requests meet.
   * - `Quetzal-MUX integration notes <integration.rst>`_
     - What the SoC must provide: port timing, the encoder channel, clocks and resets, power, scan and the B1 stepping.
   * - `Quetzal-MUX design review <design_review.rst>`_
     - Failing cases found in the plan and later, with their fixes and the tests that cover them.

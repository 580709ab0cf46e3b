r01: first synthesis of the full design
========================================

The full RTL (all of ``rtl/*.sv``, ``qmux_pkg.sv`` first) was synthesized
with the flow settings of ``flow/config.mk``: read_slang, the WC corner, LVT
then SLVT, an empty adder map, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` in the
don't-use list. The RTL was the working tree of 2026-12-20 at about 16:30, on
top of commit f9f02b0, before its files were committed.

Commands::

   make synth                                  # LANES = 4, the RTL default
   make synth FLOW_VARIANT=lanes3 'VERILOG_TOP_PARAMS=LANES 3'

``make synth`` also runs ``flow/outline.py`` on the cell report, which
derives the outline.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - LANES
     - All cells
     - Without buffers and ties
     - Flops
     - Logic area (um2)
   * - 4
     - 87,092
     - 80,999
     - 23,203
     - 12,082
   * - 3
     - 67,706
     - 62,794
     - 18,599
     - 9,524

The specification expected about 50,000 cells, and LANES = 3 comes nearest to it.
Both counts include the ten macros. About a fifth of the cells are flops,
mostly in the packers' twelve-beat buffers and queues.

From the LANES = 4 report::

   87092 2.47E+04 cells
   23203 DFFHQNx1_ASAP7_75t_L
     150 ICGx1_ASAP7_75t_L
       8 fakeram_256x128
       2 fakeram_256x64

All 150 clock gates of the wrapper survive synthesis, and every flop maps to
``DFFHQNx1``, so each has a scan twin. SLVT cells are 8.9% of the count.

Outline
-------

``flow/outline.py`` adds the scan twins (``SDFHx1`` is 0.073 um2 larger than
``DFFHQNx1``), spares for 3.1% of the standard-cell area and the tap cells to
the logic area, adds the macros, and sizes a die twice as tall as wide whose
core holds all of it at 52%:

.. list-table::
   :header-rows: 1

   * - Item
     - LANES = 4 (um2)
     - LANES = 3 (um2)
   * - Logic
     - 12,082
     - 9,524
   * - Scan twins
     - 1,692
     - 1,356
   * - Spares
     - 441
     - 348
   * - Taps
     - 126
     - 116
   * - Macros
     - 12,640
     - 12,640
   * - Die (um)
     - 165.24 x 330.48
     - 155.52 x 311.04

The die width is rounded up to a multiple of 1.08 um, so that the height
stays on the 2.16 um grid of rows and M4 tracks. The RTL was then set to
LANES = 3, and ``flow/config.mk`` holds its outline (155.52 x 311.04 um).
The runs r02 to r04 still used LANES = 4 on the wider outline.

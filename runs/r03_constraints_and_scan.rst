r03: project constraints, scan netlist and a shorter placement
==============================================================

This run reads the project's flow constraints (``constraints/qmux_flow.sdc``)
and the RTL working tree of 17:40 on top of commit f9f02b0, with LANES = 4.
Synthesis gave 87,480 cells (81,198 without buffers and ties) and 23,469
flops. The outline stays at 165.24 x 330.48 um, which ``flow/outline.py``
still gives (165.15 um at 52%).

Command::

   make place
   make place-timing

The first attempt failed
------------------------

The scan flops were first swapped in the floorplan step, after the
constraints had been read. The timer drops an exception's objects when their
instance is destroyed, and it then wrote the exceptions back without them::

   [WARNING STA-0471] no valid objects specified for -from.
   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 2299 STA-0562

The swap now runs on the synthesized netlist, between Yosys and the first
step that reads the constraints (``flow/scan_netlist.tcl``, from
``make synth``), so every exception binds to the scan flops by name.
Moving the swap ahead of the floorplan also put the 23,469 scan inputs in
front of the floorplan's tie repair, which made one tie cell for each::

   [INFO RSZ-0042] Inserted 23477 tie TIELOx1_ASAP7_75t_L instances.

That repair is now skipped (``SKIP_REPAIR_TIE_FANOUT = 1``), and after global
placement every tie net is split by 10 um tiles, one tie at the centre of
each tile's loads (386 ties in this run).

Other changes from r02
----------------------

* The placer's routability mode is off and the initial placement stops
  after five rounds. Global placement took 8:57, against 17:22 in r02.
* The spare script adds a group at every flop that no group reaches within
  20 um. One was needed, in the list channel.

Results
-------

The floorplan check passes on the global placement::

   PASS  utilization with spares: 52.7% of the core, want 50 to 54%
   PASS  spare share: 336 groups, 514.4 of 14771.0 um2 (3.48%), want at least 3.0%
   PASS  flop to spare distance: largest 17.1 um (g_bank[1].u_bank.read_data[118]$_DFF_P_), want at most 25.0 um
   19 passed, 0 failed

``signoff run signoff/qmux.toml --early`` on the same database passed in
3:41 (4 cores)::

   PASS  placement    2 of 2 items passed, 23 s
   PASS  constrained  19 of 19 items passed, 218 s
   PASS  sdc          21 of 21 items passed, 220 s
   SIGNOFF PARTIAL qmux (not signed off): 5 passed; ...

A global route of the detailed placement, without the clock tree, ended with
no overflow and 17% of the tracks in use::

   Total          6820173       1172056           17.19%             0 /  0 /  0

The placer's own estimate still shows the spot where the west pair channel
meets the central channel (below), but the router clears it without
detours. The routability mode is therefore not needed.

.. image:: r03_layout.png
   :alt: Cell density after detailed placement

.. image:: r03_congestion.png
   :alt: Estimated routing congestion after detailed placement

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - WNS, all paths (ps)
     - -359.9
     - -503.4
   * - TNS (ns)
     - -278.4
     - -371.1
   * - Worst register to register (ps)
     - +33.0
     - +80.4
   * - Worst output (ps)
     - -94.2
     - -59.4
   * - Worst hold (ps)
     - -18.6
     - -18.6

Every failing endpoint but two is a scan enable. The scan port budget (40%)
leaves 566 ps to reach about 24,000 SE pins, and the resizer built the net
as strings of buffers, up to 18 deep for the spare flops that joined after
global placement::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: spare_292_flop_b (rising edge-triggered flip-flop clocked by core_clk)
       14   32.2   28.2   39.4  900.0 v load_slew12108/Y (BUFx24_ASAP7_75t_L)
       ...
                            -503.4   slack (VIOLATED)

The other two are the handshake gating of lanes 2 and 3. The synchronized
core reset reaches ``enc2_valid`` and ``enc3_valid`` through four and five
buffers of the reset tree, from the synchronizer near the north pins to the
south-east corner::

   u_reset_sync   port enc2_valid   1   -59.4   5   4
   u_reset_sync   port enc3_valid   1   -44.1   6   5

Register-to-register paths all meet. The worst are the packers' block
counters into ``u_regs`` (80.4 ps, 13 levels) and the walkers' request
words (138.1 ps, 12 levels). Inputs all meet, the encoder ready inputs
closest (35.5 ps).

Run time
--------

On 8 threads of the shared machine, the part that CI runs took about 19
minutes: synthesis 3:48 (Yosys 2:54, scan swap 0:25, database 0:25),
floorplan 2:04, global placement 9:29, the early sign-off 3:41 and the
floorplan check 0:15. Global placement averaged 1.5 cores here, so it
should shorten on an idle machine. Resizing and detailed placement took
another 3:51.

Not checked
-----------

Hold is repaired only after the clock tree, and no run here builds one. The
routing estimate has no clock tree and no timing repair.

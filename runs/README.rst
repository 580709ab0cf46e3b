Runs
====

Each run that decided something has a record beside this file. Up to r08,
timing is read at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
before timing repair. r09 and r10 give the global route's figures after the
tree and the repair, with propagated clocks and the flow's parasitic
estimate. r11 gives the figures of the sign-off run on its extracted layout
(setup at SS, hold at FF, in the functional mode, without the two scan
crossings of chain 0 that this run still timed as functional paths; the
record says why). Every path through a macro rests on its typical-only
model, so those figures are estimates. Overflow is the global router's total overflow
where a run was routed globally, and otherwise the placer's estimate (the
share of tiles over capacity).
Area is the standard-cell area with the spares (taps left out), and the
utilization of the core by all cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_first_synthesis.rst>`_
     - 2026-12-20
     - f9f02b0 + RTL working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,082 um2 logic
   * - `r02 <r02_first_placement.rst>`_
     - 2026-12-20
     - f9f02b0 + RTL working tree
     - detailed placement
     - -359.9
     - -278.4
     - -18.6
     - 2.0%
     - not routed
     - 14,551 um2, 52.3%
   * - `r03 <r03_constraints_and_scan.rst>`_
     - 2026-12-20
     - f9f02b0 + RTL working tree
     - detailed placement
     - -503.4
     - -371.1
     - -18.6
     - 0 (global route)
     - not routed
     - 14,771 um2, 52.7%
   * - `r04 <r04_scan_enable_tree.rst>`_
     - 2026-12-20
     - f9f02b0 + RTL working tree
     - detailed placement
     - -57.9
     - -0.1
     - -18.6
     - not routed
     - not routed
     - 14,861 um2, 52.9%
   * - `r05 <r05_three_lanes.rst>`_
     - 2026-12-20
     - b093933 + RTL working tree
     - detailed placement
     - -38.6
     - -1.3
     - -18.6
     - not routed
     - not routed
     - 11,594 um2, 52.8%
   * - `r06 <r06_reset_tree.rst>`_
     - 2026-12-20
     - b093933 + RTL working tree
     - detailed placement
     - -129.5
     - -0.1
     - -18.6
     - 0 (global route)
     - not routed
     - 11,627 um2, 52.9%
   * - `r07 <r07_placement_without_timing.rst>`_
     - 2026-12-20
     - b093933 + RTL working tree
     - detailed placement
     - -130.4
     - -0.2
     - -18.6
     - not routed
     - not routed
     - 52.8%
   * - `r08 <r08_reset_copies.rst>`_
     - 2026-12-20
     - fa95366
     - detailed placement
     - +46.4
     - 0
     - -18.6
     - 0 (global route)
     - not routed
     - 11,639 um2, 52.9%
   * - `r09 <r09_scan_tree_route.rst>`_
     - 2026-12-20
     - fa95366 + back-end working tree
     - global route (detailed route stopped at 80% of its first pass)
     - -31.0
     - -0.22
     - -86.0
     - 0 (global route)
     - not routed
     - 13,937 um2, 57.8%
   * - `r10 <r10_tree_and_chain_order.rst>`_
     - 2026-12-20
     - fa95366 + back-end working tree (committed in 63e64e9)
     - global route (detailed route stopped at 40% of its first pass)
     - -29.7
     - -0.19
     - -53.2
     - 0 (global route)
     - not routed
     - 12,892 um2, 55.6%
   * - `r11 <r11_first_pass.rst>`_
     - 2026-12-20
     - 63e64e9 (RTL), ebaf01d (flow)
     - GDS and sign-off run (detailed route stopped after two passes)
     - -18.6 (sign-off, extracted)
     - -0.94 (sign-off, extracted)
     - -4.0 (sign-off, FF)
     - 0 (global route)
     - 2,223 router violations (sign-off's count)
     - 12,945 um2, 55.7%
   * - `r13 <r13_grid_stacks.rst>`_
     - 2026-12-21
     - 298d8ae
     - detailed route: 13 violations after five passes, not finished (no routed database)
     - +0.9 (global route)
     - 0 (global route)
     - -9.0 (global route, FF)
     - 0 (global route)
     - 13 (router, after five passes)
     - 12,924 um2, 55.65%
   * - `r14 <r14_strips.rst>`_
     - 2026-12-21
     - 20a0f8c
     - global route
     - -32.4 (global route)
     - -8.49 (global route)
     - -2.0 (global route, SS)
     - 0 (global route)
     - not routed
     - 55.93%
   * - `r15 <r15_output_stage.rst>`_
     - 2026-12-21
     - 5ce650c (RTL), 20a0f8c (flow)
     - global route
     - -17.9 (global route)
     - -0.66 (global route)
     - +2.9 (global route, FF)
     - 0 (global route)
     - not routed
     - 56.47%
   * - `r16 <r16_select_copies.rst>`_
     - 2026-12-21
     - 329188d
     - global route
     - -0.3 (global route)
     - -0.00 (global route)
     - -14.0 (global route, FF)
     - 0 (global route)
     - not routed
     - 56.68%
   * - `r17 <r17_read_columns.rst>`_
     - 2026-12-21
     - b591516
     - detailed route: 3,407 violations after two passes, stopped in the third (no routed database)
     - +1.0 (global route)
     - 0 (global route)
     - -2.2 (global route, FF)
     - 0 (global route)
     - 3,407 (router, after two passes)
     - 56.07%
   * - `r18 <r18_first_route.rst>`_
     - 2026-12-21
     - ef4272c
     - GDS and sign-off (SIGNOFF FAIL), B1 on it
     - +10.4 (sign-off, SS)
     - 0 (sign-off)
     - -4.2 (sign-off, FF)
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 56.07%
   * - `r19 <r19_pin_edges.rst>`_
     - 2026-12-21
     - ef4272c + ``r19_pin_edges.diff``
     - global route (encoder pins on three edges, not adopted)
     - +0.8 (global route)
     - 0 (global route)
     - +1.4 (global route, FF)
     - 0 (global route)
     - not routed
     - 56.38%
   * - `r20 <r20_trunk_step.rst>`_
     - 2026-12-21
     - ef4272c + ``r19_pin_edges.diff`` + ``r20_trunk_step.diff``
     - global route (finer trunk step, not adopted)
     - +1.0 (global route)
     - 0 (global route)
     - -0.4 (global route, FF)
     - 0 (global route)
     - not routed
     - 56.32%
   * - `r21 <r21_release_candidate.rst>`_
     - 2026-12-22
     - 5dd1ed2
     - GDS and sign-off (SIGNOFF FAIL); the ECO round and B1 not finished
     - -1.0 (sign-off, SS)
     - -0.00 (sign-off)
     - -11.2 (sign-off, FF)
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 56.22%
   * - `r22 <r22_no_dummy_loads.rst>`_
     - 2026-12-22
     - 0b74d81 (tree option on the command line)
     - global route from r21's placement
     - +0.7
     - 0.00
     - +4.8
     - 0 (global route)
     - not routed
     - 55.87%
   * - `r23 <r23_eco_held_route.rst>`_
     - 2026-12-22
     - before 3790996 (round with leaf moves, not kept)
     - ECO round on r21's routed database (trial)
     - -54.2 (flow extraction, SS)
     - -1.28
     - -42.0 (flow extraction, FF)
     - n/a
     - 0 (router); sign-off DRC: 77 spacing faults in 103 windows
     - 56.26%
   * - `r24 <r24_full_reroute_eco.rst>`_
     - 2026-12-22
     - 3790996 (flow files)
     - GDS and sign-off of the routed variant (SIGNOFF OPEN); the ECO round failed its timing comparison
     - -55.5 (sign-off, SS)
     - -0.54 (sign-off)
     - -13.9 (sign-off, FF)
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 55.87%
   * - `r25 <r25_rail_ends.rst>`_
     - 2026-12-22
     - e804185
     - GDS, timing ECO round (kept) and sign-off of the final base; B1 respin
     - +2.7 (sign-off, SS)
     - 0.00 (sign-off)
     - +1.1 (sign-off, FF)
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 56.15%
   * - `r26 <r26_slew_margin.rst>`_
     - 2026-12-23
     - a69bf39
     - sign-off extraction, timing ECO round with a slew margin (kept) and sign-off of the final base on r25's routes; B1 respin with the new spare choice and mend rounds
     - +3.4 (sign-off, SS)
     - 0.00 (sign-off)
     - +0.9 (sign-off, FF)
     - 0 (global route, r25)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 56.16%
   * - `r27 <r27_b1_respin.rst>`_
     - 2026-12-23
     - 97ed9f7
     - B1 respin only, on r26's final base: change A through one AOI21 a flag, spare cost by added wire, mend check over 20 um squares
     - +0.7 (B1 sign-off, SS)
     - 0.00 (B1 sign-off)
     - +0.8 (B1 sign-off, FF)
     - n/a
     - B1: 29 routing faults, 10 DRC markers against held wiring
     - 56.16% (no cell added)
   * - `r28 <r28_port_branches.rst>`_
     - 2026-12-23
     - f427bf6
     - timing ECO round on r25's routes with one clock branch for each late port-register group, and sign-off (not kept)
     - -0.7 (sign-off, SS)
     - -0.00 (sign-off)
     - -3.8 (sign-off, FF)
     - n/a
     - 0 (router); sign-off routing, DRC and LVS pass; clocks (port skew 47.7 ps early side, clock slew 62.0 ps) and electrical fail
     - 56.18%
   * - `r29 <r28_port_branches.rst>`_
     - 2026-12-23
     - 63a499e
     - timing ECO round on r25's routes with late and early port-register branches and larger margins, and sign-off (not kept: the round failed its comparison)
     - -7.1 (sign-off, SS)
     - -0.01 (sign-off)
     - -19.3 (sign-off, FF)
     - n/a
     - 0 (router); sign-off routing, DRC, LVS and clocks pass (port skew 39.0 ps)
     - 56.20%
   * - `r30 <r30_clean_rebuild.rst>`_
     - 2026-12-23
     - ff60822 (empty build folder)
     - ``make signoff`` from a clean checkout of the release candidate: the whole flow, the timing ECO round (kept) and sign-off of the final base; B1 steps by hand on it (variant ``b1x``)
     - -0.5 (sign-off, SS, one endpoint)
     - -0.00 (sign-off)
     - +2.5 (sign-off, FF)
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 56.16%
   * - `r31 <r31_vt_swap.rst>`_
     - 2026-12-24
     - 211088b, then 29289a2 (r30's build)
     - ``make signoff`` on r30's routes with a 5 ps setup margin in the ECO round (its variant ``eco`` missed setup by 6.2 ps); then by hand, in ``make signoff``'s order, the new threshold-voltage swap (final base ``eco_vt``, one cell), its sign-off, and B1 on it
     - +5.5 (sign-off, SS; ``eco``: -6.2)
     - 0.00 (sign-off)
     - +1.7 (sign-off, FF)
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 56.16%
   * - `r32 <r32_powerup_mend.rst>`_
     - 2026-12-24
     - 403d540 (empty build folder)
     - ``make signoff`` from a clean checkout after the register bridge's power-up mend: the whole flow; the timing ECO round not kept (hold at FF worse after its route of every net), the threshold-voltage swap stopped on an OpenSTA assertion, so the routed variant is the base; stopped at its B1 synthesis
     - +9.8 (sign-off, SS)
     - 0.00 (sign-off)
     - -5.2 (sign-off, FF, 7 endpoints)
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass; 40 slew pins over at SS
     - 56.10%
   * - `r33 <r33_vt_repair.rst>`_
     - 2026-12-24
     - e375fd6 to ccc78da on r32's build folder
     - the threshold-voltage swap extended to slew and hold on r32's routed variant (final base ``eco_vt``), then the record run, the base's own checks and B1 by hand in ``make signoff``'s order
     - +20.6 (sign-off, SS)
     - 0.00 (sign-off)
     - +1.1 (sign-off, FF)
     - 0 (global route, r32)
     - 0 (router); sign-off routing, DRC and LVS pass; 7 slew pins over at SS, 9 at FF
     - 56.10%
   * - `r34 <r34_slew_hold_rounds.rst>`_
     - 2026-12-25
     - b2291c7 on r32's build folder
     - a slew round and a hold round on r33's final base, each routing only its changed nets on the routed database (final base ``eco_hold``), then the record run, the base's own checks and B1 by hand in ``make signoff``'s order
     - +17.1 (sign-off, SS)
     - 0.00 (sign-off)
     - +2.6 (sign-off, FF)
     - 0 (global route, r32)
     - 0 (router); sign-off passes (SIGNOFF PASS), no slew pin over; B1: 11 routing faults and 4 DRC markers against the held wiring
     - 56.10%

Sign-off record
---------------

``runs/signoff.csv`` is written by ``signoff run signoff/qmux.toml --record``
(the ``make signoff`` target) and holds the main figures of the last whole
sign-off run, which the sign-off ``record`` check compares later runs with.
Its ``qmux`` rows come from run r34 (the final base ``eco_hold``,
``signoff run signoff/qmux.toml -D variant=eco_hold --record``, SIGNOFF
PASS) and its ``qmux_b1`` rows from run r34's B1 respin on that base
(``signoff run signoff/qmux_b1.toml -D base=eco_hold --record``, SIGNOFF
OPEN).

Checking the floorplan
----------------------

CI runs ``make floorplan-check`` on the database of ``make place-gp``. To
see the check fail, give it a copy of the settings with the wrong top layer::

   sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M9/' \
     flow/config.mk > /tmp/bad_config.mk
   openroad -python -exit scripts/check_floorplan.py \
     --db build/flow/results/asap7/qmux/base/3_3_place_gp.odb --config /tmp/bad_config.mk

It prints ``FAIL  top signal layer: MAX_ROUTING_LAYER M9, want M7`` and
exits with 1. A database with one bank turned also fails. Run this in
``openroad -python`` to write one::

   import odb
   db = odb.dbDatabase.create()
   odb.read_db(db, "build/flow/results/asap7/qmux/base/3_3_place_gp.odb")
   bank = [inst for inst in db.getChip().getBlock().getInsts()
           if inst.getName().replace("\\", "") == "g_bank[5].u_bank.u_sram.u_sram"][0]
   box = bank.getBBox()
   bank.setPlacementStatus("PLACED")
   bank.setOrient("MY")
   bank.setLocation(box.xMin(), box.yMin())
   bank.setPlacementStatus("FIRM")
   odb.write_db(db, "/tmp/turned.odb")

The check then reports ``FAIL  bank pins face the pair channels:
g_bank[5].u_bank.u_sram.u_sram pins face east``, a pair channel of 3.8 um
and rows inside the macro keep-out. Both were seen on the r02 database.

=========================
Quetzal-MUX design review
=========================

The plan was reviewed before design work, with only the requirements and the plan as input.
Each case below was worked through step by step until it failed, and the plan was then fixed as the table says.
Cases R1 to R9 come from that review, cases S1 to S9 were found later, and cases L1 to L5 come from a read of the layout pictures, run records and scripts after run r13, for which nothing was run.

Each test or run is one of the bench runs, an RTL assertion, a Murphi model, the floorplan check script, the first clock tree run or a sign-off run.
A case is covered when its tests pass, open while a test is missing or has not run, and wrong when the failing case does not occur with the tools as installed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Credits were taken per word read and returned per beat sent. Eight 8-byte SDUs at byte offset 12 take two words each but make about 0.6 beats each, so the count drifts down until the lane stops with an empty buffer and nothing in flight. Aligned 16-byte SDUs take one word and make 18 output bytes, so the count drifts up and the buffer overfills while the encoder stalls.
     - high
     - Credits count output beats from the walker's output byte position, subheaders, padding and the final partial beat included. Words in flight are bounded by the packer's input queue. An idle lane with an empty buffer must hold full credit.
     - Murphi ``credit_loop`` at thresholds 2 and 3. Bench ``r1_credits``. RTL assertion in the top that an idle lane holds full credit.
     - covered
   * - R2
     - The bank read registers were clock-gated together with their lane tag. A bank read by lane 0 in one cycle and idle in the next keeps tag 0, so lane 0 selects it again, or selects two banks, and 16 stale bytes enter the aligner.
     - high
     - Valid bit and lane tag run on the free clock and clear in every cycle in which they are not loaded. Only data bits are gated. The crossbar selects on valid and tag.
     - RTL assertion that at most one bank matches a lane in a cycle. Bench ``r2_adjacent``.
     - covered
   * - R3
     - An idle lane's clock gate was closed during reset, so its credit count, state and ``encN_valid`` kept their power-up values. A count of 0 stops the lane for good, and ``encN_valid`` at 1 sends a beat with no grant.
     - high
     - The clock-gate wrapper ORs the synchronized reset into every enable, as built. Control bits are never placed in a gated data group.
     - Gate-level bench runs from random and all-ones flop states. Four-state Icarus run with no control output unknown after reset.
     - covered (runs r18, r21 and r25): sign-off's gate-level runs (``gatesim``, 22 of 22) pass on each routed netlist, in run r25 on the final base's, and the four-state run passes on the netlist of each scan shift simulation (``make xcheck``, also in CI on the synthesized netlist)
   * - R4
     - The ready and valid outputs were flops with synchronous reset. At the first edge of reset a grant or DMA beat completed its handshake and was then discarded, and ``enc0_valid`` stayed high into reset.
     - high
     - Each handshake output is gated with its domain's synchronized reset. Reset entry and exit are defined by the edge count after the pin changes (the third ``core_clk`` edge for the core domain, the second ``cfg_clk`` edge for the cfg domain).
     - Bench ``core_reset`` and ``cfg_reset``: resets at several phases in mid-traffic, no transfer in reset, an access in the first cycle after.
     - covered
   * - R5
     - A core-only reset during a register access cleared the bridge's acknowledge flag and held data. The requester still held ``cfg_req``, so the access ran twice (a second write-one-to-clear), and a stray ``cfg_ack`` was taken by the next request.
     - high
     - The core half of the bridge is reset by ``cfg_rst_n`` synchronized into ``core_clk``. A core reset only holds back the start of a new access.
     - Bench ``r5_bridge``.
     - covered
   * - R6
     - A 35 um spare grid gave about 45 groups of 1.5 um2, under 1% of standard-cell area against 3%, and a flop in a pair channel lay about 27 um from the nearest group.
     - medium
     - About 170 groups on a 15 um grid, at least two in every pair channel, placed by query. Distance is Manhattan. Spare flops on ungated clock leaves.
     - Floorplan check script on the r05 placement: spare share 3.47% (261 groups), largest flop-to-group distance 17.8 um.
     - covered
   * - R7
     - The macros were to be clocked 40 ps early at SS. Buffer delay halves at FF while the typical-only 50 ps macro hold does not, so the 1,252 macro inputs miss hold by about 1 to 11 ps at FF.
     - medium
     - The advance is set at FF: at least 60 ps there, about 115 ps at SS. The pair channels keep room for one hold buffer per macro input until FF hold is shown.
     - First clock tree run (FF hold on macro inputs). Sign-off timing at FF.
     - covered for run r18: the macros lead their issue registers by 75.9 ps at FF and 105.6 ps at SS (flow extraction of the routed layout), and no macro input is among the sign-off run's hold misses at FF. The advance costs hold on the read data at SS (S4)
   * - R8
     - The bank field (two rows of 84 um macros and a channel, about 190 um) was drawn in the middle third of a 284 um die (95 um), and the address pins of the north row faced away from the arbiter cluster.
     - medium
     - The bank field takes about 190 um of height. The north row is flipped (MX) so that the control pins of both rows face the central channel. Lane strips of about 45 um lie north and south.
     - Floorplan check script on the r05 placement (macro orientations, channel widths, pin sides). Placement runs with their congestion maps.
     - covered. The lane strips are no longer even: the south strip is 38.07 um and the north strip 76.38 um from run r14 on (L1)
   * - R9
     - With ``scan_en`` held at 1 in the flow, OpenSTA passes no clock edge through the clock gates, so most flops got no shift hold repair, and the shift mode at FF would show about 3,000 hold misses.
     - medium
     - The flow's constraints leave ``scan_en`` free, so hold repair covers the shift paths. The outline reserves room for about 3,000 hold buffers. The sign-off shift mode holds ``scan_en`` at 1 (S1).
     - Sign-off shift mode at FF after routing. Scan shift simulation through every chain.
     - covered (run r25): on the final base after the timing ECO round, the sign-off shift mode meets hold at SS, TT and FF (+1.1 ps at FF), as the functional mode does, and the scan shift simulation passes all eight chains; the hold cells are 4,031, over the 3,000 budgeted (L2). Earlier: the sign-off shift mode at FF after routing missed hold on the same endpoints as the functional mode, three in run r18 (by up to 4.2 ps, two of them scan inputs) 48 in run r21 (by up to 11.2 ps) and 14 in run r24 (by up to 13.9 ps, DMA intake and staging registers), which no timing ECO round repaired on a finished route before r25 (r23, r24); the scan shift simulation passes all eight chains on the routed netlists of r18, r21 and r24. The hold cells after the tree and repair are 3,597 (r18) and 4,520 (r21), over the 3,000 budgeted
   * - S1
     - The sign-off shift mode held ``scan_en`` at 1, which was thought to leave the clock-gated flops without a clock in OpenSTA, so that a hold miss between two gated flops in a chain would not be reported.
     - high
     - None. With ``scan_en`` held at 1, OpenSTA as installed still clocks every flop behind the ``ICGx1`` gates, and sign-off's per-mode clock-pin check would fail a mode in which any register pin had no clock. The shift mode keeps ``scan_en`` at 1 as planned.
     - A timing probe on the floorplan of the r05 netlist found 18,599 scan flops and none without a clock, and a setup check on a packer buffer flop.
     - wrong
   * - S2
     - With only a pulse per beat returned, the walker cannot see the packer's input queue. A word-aligned 17-byte SDU takes two steps but only about 1.2 beats, so ten beats of credit admit about 16 steps into a queue of eight, which overflows.
     - high
     - Fixed in the design before its RTL. The walker counts outstanding steps (one more per step issued, one less per step pulse from the packer) against the packer's step and word queue depth of 8 and stops at it.
     - Bench ``s2_seventeen`` (word-aligned 17-byte SDUs, encoder stalled and released). Murphi ``credit_loop`` with aligned 17-byte SDUs. RTL assertions that the step and word queues never overflow.
     - covered
   * - S3
     - A cfg reset could reset the bridge's core half before its cfg half. A short ``cfg_rst_n`` pulse in the middle of an access then cleared the core half's acknowledge flag and read hold register while the cfg half still held the request, so the access ran again (a repeated write) or was acknowledged with the cleared hold register as its read data (zero).
     - high
     - The core half's reset comes from a reset request flop in ``cfg_clk``, set by the synchronized cfg reset and held until the core half shows that it is in reset. The cfg half stays in reset (the synchronized cfg reset, the request flop or the core-half reset synchronized back) until the core half has left reset. A request is taken only after ``cfg_req`` has been seen low since the last one, a condition that has no reset.
     - Bench ``cfg_reset``, with a 5 ns cfg reset just after a write was performed and a reset just after ``cfg_ack`` rose on a read. Bench ``r5_bridge``.
     - covered
   * - S4
     - The R7 advance is set at FF, where the macros are clocked about 70 ps ahead of their issue registers. At SS the register tree slows about twice as much as the short macro branch, and once the clock wires were routed the macros were clocked about 257 ps ahead of the bank read registers, which sit behind each bank's read gate. The read data leaves the typical-only macro about 196 ps after its clock, so 793 read data bits missed hold at SS by up to 55 ps (run r10, global route).
     - medium
     - The flow repairs hold again with the global routes' parasitics, so the read data gets delay cells at SS. The advance at FF stays as R7 sets it.
     - Global route and sign-off timing at SS after routing (run r11).
     - covered (run r11): with the repair after global routing (1,159 ``BUFx2``), no read data bit misses hold at SS in the sign-off run on the extracted layout (the worst hold at SS is a scan crossing since constrained, below zero only because the functional mode did not read the scan constraints). The delay cells crowd the pair channels, where the detailed route struggles
   * - S5
     - The encoder's ready input, which arrives at 65% of the period, went to the enable of the packer's output clock gate. The gate is clocked at the top of its own branch of the tree, about 170 ps ahead of the registers behind it, so the enable missed setup by 25 to 30 ps at SS after the tree (runs r09, r10).
     - medium
     - The output gate opens whenever the buffer holds a beat, and a load enable on the output register takes the ready (``rtl/qmux_packer.sv``).
     - Bench (all eleven runs) and the lane unit bench on the changed RTL. Setup at SS after the tree (run r11).
     - open: the bench and the lane unit bench pass and the clock-gate enable no longer binds. The output registers' load enables met setup at SS at global route (+0.1 ps, run r11), but the sign-off run on the extracted layout finds 239 of them short by up to 18.6 ps at SS (one path carries a 102 ps hold delay cell on the ready input). The single output register was replaced by an output stage of two registers (L3)
   * - S6
     - The B1 respin routes again every net wired over a spare it uses, and holds every other net as special wiring while its changed nets are routed. In run r25 one such net, the output of lane 2's ``word_read_q[0]``, came out 2.6 fF heavier and missed setup by 14.5 ps at SS, and sign-off's routing check found 73 corner-spacing and end-of-line faults between rerouted and held wires (run r24: 80), which the router does not check against special wiring.
     - medium
     - The edit chooses each spare by its distance plus 2 um for each net wired over it, and takes a spare under a net with less than 30 ps of setup or 10 ps of hold slack in the base's sign-off timing only where no other is left (``flow/eco_b1.tcl``). Two mend rounds after the route run the router's own rule check on the routed database, free both nets of each fault between a rerouted net and another, and route them again (``flow/eco_mend.tcl``).
     - B1 sign-off (slack, routing, DRC) on the final base.
     - open (run r34): on run r34's final base ``eco_hold`` B1 meets setup (+17.1 ps at SS; ``bank_req_valid`` +101.0, +94.4 and +98.9 ps in lanes 0, 1 and 2), hold (+2.6 ps at FF) and the slew limit, and sign-off finds 11 corner-spacing faults (3 on M2, 7 on M3, 1 on M4) and 4 DRC markers against the held wiring, after mend checks of 37, 17 and 12. Run r33: on run r33's final base (run r32's layout, the RTL of 403d540) B1 met setup (+20.5 ps at SS; ``bank_req_valid`` +101.0, +94.6 and +98.9 ps in lanes 0, 1 and 2) and hold (+1.1 ps at FF), and sign-off finds 12 corner-spacing faults (3 on M2, 8 on M3, 1 on M4) and 5 DRC markers against the held wiring, after mend checks of 40, 18 and 13. Run r31: the edit now takes each request flag's AOI21 before the old D's inverter and puts the inverter at the AOI21; on r31's final base B1 meets setup (+5.8 ps at SS; change A's lane-2 path +15.0 ps) and hold (+0.4 ps at SS), and sign-off finds 14 routing faults and 5 DRC markers against the held wiring (mend checks 43, 19, 15). The spare choice still weighs wire, not the changed path's slack. Run r30: on r30's base B1 missed setup by 27.0 ps at SS on change A's own lane-2 path to ``bank_req_valid``, because the inverter, chosen first with the flop as its point, landed beyond the flop; sign-off found 28 routing faults against the held wiring (mend checks 64, 43, 29). Run r27: change A now runs through one AOI21 a flag, with a buffer for far flags, and each spare is chosen by the wire it adds; B1 meets setup (+0.7 ps at SS), but sign-off finds 29 routing faults and 10 DRC markers against the held wiring (mend checks 60, 35, 30), four clock leaf nets over used spares were routed again, and a route with twice the spacing on the rerouted nets did not converge. Run r26: the rerouted neighbour nets fell from 102 to 58 and the neighbour net's setup miss is gone, but the new choice took change A's credit compare in lane 2 further from its path, which now misses setup by 38.4 ps; the mend rounds took the faults from 47 to 25 in the flow's checks, and sign-off finds 24 routing faults and 5 DRC markers (r25: 73 and 23), since each round again holds every other net as special wiring. The mend check read the whole block into the router at about 34 GB. Listed under the ``qmux_b1`` rows of ``signoff/pending``
   * - S7
     - The port registers' clock arrivals spread beyond 5% of the period (47.15 ps) around their mean: the grant descriptor registers, which take the grant inputs on the west edge, sit on leaf buffers at the far end of the level-4 net of ``clkbuf_4_2_0_core_clk_regs``. That buffer stands at (60.3, 126.8) um, east of its 17 leaf buffers, and on run r25's routed variant its net reached them from 371 to 431 ps at SS, so the registers on the western leaves are clocked about 67 ps after the mean (runs r21 to r26: 57.4 to 67.8 ps).
     - medium
     - None kept. Hanging the late leaves one level higher (run r23) loaded the level-3 nets and missed setup by 54 ps; splitting the late half of each such net onto a copy of its driver at their centre (run r26, a trial on r25's routed variant) gained 18 ps on the placement's estimate, short of the limit, and the repair could not run on the mixed parasitics. Runs r28 and r29 gave only the port registers far from the mean branches of their own in the timing ECO round (``flow/clock_ports.tcl``, off by default): late groups a buffer beside their level-4 buffer and new leaf buffers at their registers, early groups a buffer below their leaf. In r28 sign-off found the grant descriptor registers within 11.1 ps of the mean, but the first flop of scan chain 7 at -47.7 ps, 62.0 ps of clock slew at TT under the one new leaf, and slew, setup and hold misses from the route of every net; r29's round put the port registers within about -38 to +35 ps of sign-off's mean on the flow's extraction, but missed setup by 7.1 ps and hold by 19.3 ps there, because the repair had timed the new branches on their global routes. Sign-off counts from the mean of all registers, which lay 18.3 ps after the port registers' own mean in r28. The branches need a route of their own before the repair: in the tree stage, or a second ECO round.
     - Sign-off clocks check (port skew) at SS, TT and FF.
     - met (run r34): the final base ``eco_hold`` on run r32's layout meets the port skew in sign-off at every corner (41.3 ps at SS, 42.2 ps at TT, 46.0 ps at FF, no port register outside); its slew and hold rounds changed no clock net's wires. Run r33: the final base ``eco_vt`` met it too (41.3, 42.1 and 45.9 ps); the swap stage undoes any clock buffer swap that widens the port registers' spread in the flow's measure. Run r32's new layout (the RTL of 403d540, a new placement and tree) met the port skew in sign-off at every corner (41.4 ps at SS, 42.0 ps at TT, 45.9 ps at FF, no port register outside) with no change to the flow, for a cause that was not analysed; with 1.2 ps of margin at FF, it stands on one placement. Run r31's final base ``eco_vt`` (on r30's tree and routes): 68.6 ps at SS, 39 of 1,337 port registers outside (run r26: 66.7 ps); four attempts recorded (r23, r26, r28, r29, runs/r28_port_branches.rst)
   * - S8
     - The timing ECO round repairs setup on the changed nets' global routes, then routes every net again, which moves each path's delay by several ps. In run r30 (``make signoff`` from a clean checkout) lane 2's ``word_read_q[0]`` to ``stage_data_q[11]`` met setup by 1.3 ps on the global routes after the repair and missed it by 0.5 ps at SS after the route; 135.7 ps of the path's 829 ps of data delay is the placement's buffer ``place11715`` (``BUFx3``) driving 26 loads, the buffer that run r24's record named too. The same path met setup by 3.4 ps in run r26 on other routes, and missed it by 7.1 ps in run r29.
     - medium
     - First attempt (run r31): the round repairs setup with a margin of 5 ps (``ECO_SETUP_MARGIN`` in ``flow/eco.mk``); it left +7.1 ps on the global routes, and the route of every net took the same path to -6.2 ps at SS, so a margin does not bound the route's spread. Second (run r31, kept): a stage after the round, ``make eco-vt`` (``flow/eco_vt.tcl``), swaps the cell of the largest delay on each path under 3 ps of setup for its super-low threshold-voltage twin, whose LEF differs only in the threshold-voltage obstruction layers, so no place or wire changes and sign-off's parasitics stay exact; a swap that costs hold is undone. One swap, ``place11715``, took the path from -6.2 to +4.5 ps on sign-off's parasitics.
     - Sign-off slack at SS on the final base.
     - covered (run r34): the slew and hold rounds after the swap route only their changed nets on the routed database and keep every other net's wires (``ECO_ROUTE_MODE=changed``), so they move no other path; sign-off of the final base ``eco_hold`` passes, with setup +17.1 ps at SS, hold +2.6 ps at FF and no pin over the slew limit. Run r33: the swap stage now also repairs slew (drivers to the super-low voltage) and hold (super-low data cells back to low, then capture registers' clock buffers to super-low, where the port registers' spread does not widen). On run r32's routed variant it made 13 slew, 14 setup and 25 hold swaps, and sign-off of the final base ``eco_vt`` meets setup (+20.6 ps at SS), hold (+1.1 ps at FF, +3.6 ps at TT) and the port skew, and leaves 7 pins over the slew limit at SS (worst 332.8 ps) and 9 at FF, on nets whose drivers have no faster twin; the round that would buffer them routes every net again (this case), and a trial that routed only its changed nets on the routed database stopped on DRT-1231 and, with that pin's net freed too, left 886 router violations after its first pass. Run r32: the round repaired hold on the global routes (+3.1 ps at FF), and its route of every net left -12.5 ps at FF on the flow's extraction (routed variant -5.2 ps), so it was not kept; the swap, which then mended setup only, stopped on an OpenSTA assertion, since it read paths found before a swap. Run r31: sign-off of the final base ``eco_vt`` met setup at SS by 5.5 ps and hold at FF by 1.7 ps, where the round's own variant ``eco`` missed setup by 6.2 ps; that run's swap and later steps ran by hand
   * - S9
     - The core half of the bridge acted on the cfg half's power-up contents. Its request synchronizer has no reset, its acknowledge flag is reset only by ``bridge_core_rst``, and the cfg half's request flag and held fields only by ``bridge_cfg_rst``. With ``core_rst_n`` released two ``core_clk`` periods after power-up and ``cfg_rst_n`` two ``cfg_clk`` periods after it, the core domain left reset about 5.2 ns after power-up, before the bridge reset had reached the core half, and performed the access that the power-up state held (a write of 0 to CTRL, which disabled every lane until software wrote CTRL again).
     - high
     - A ready flag in ``core_clk`` (``bridge_core_ready`` in ``rtl/qmux_reset_sync.sv``) is cleared by a core reset that sees ``cfg_rst_n`` low through a synchronizer of its own, and set only while the core half is in reset with ``cfg_rst_n`` seen high and the request synchronizer low. The bridge performs an access only with the flag set. The handover's answer is a core flop set under the same condition and held until the core half leaves reset, and a cfg reset seen while an answer is shown raises the request again, so no stale answer ends a request. A reset of one domain alone leaves the flag as it is.
     - Unit bench ``ctrl_powerup`` (random power-up states of every flop in the reset synchronizers and the bridge, random release orders and spacings, and the case above), with both synchronizer models; its run on the bridge without the flag must fail. The control unit benches ``ctrl_reset`` and ``ctrl_bridge``. A new layout and sign-off of base and B1.
     - covered (run r33): ``ctrl_powerup`` passes in CI and fails as it must on the bridge without the flag; run r33's final base, which carries the mend on run r32's layout, passes sign-off's crossings (with the second synchronizer of ``cfg_rst_n`` and the answer flop), equivalence and gate-level simulations
   * - L1
     - The layout pictures of runs r08 to r13 show the south strip and the north-west corner nearly empty while the pair channels and the central channel are crowded. A map of the registers by module on run r13 shows why: the strips were split evenly, as planned for four lanes, and the encoder pins of lane 1 sat beside the north bank row and lane 2's beside the south bank row, so lane 1's packer filled the east of the north bank row and lane 2's the south-east of the bank field, with their word queues beside the crossbar in the west pair channels. In r13, 18 of 379 squares of 10 um had over 70% cell area, and the first detailed route pass left 28,961 violations after 51 minutes.
     - high
     - The strips share the height left by the bank field by the lanes they hold: 38.07 um south (lane 2) and 76.38 um north (lanes 0 and 1), so the bank field moves 19.17 um south. Each lane's encoder pins lie beside its own strip, and the west control pins face the central channel (``flow/strips.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl``). The floorplan check holds lanes 0 and 1 above the bank field and lane 2 below it.
     - Run r14 at global route against r13: squares over 70% cell area (``flow/density_squares.tcl``), the register map (``flow/module_map.tcl``), the layout picture, and the first detailed route pass. Floorplan check with lane 2's pins moved (``make floorplan-check-bad-pins``).
     - open: in runs r14 to r18 lane 2's packer fills the east half of the south strip and part of the central channel, and the west half of the south strip and the north-west corner hold almost no cells (19 of 377 squares over 70% at global route in r17 and r18, r13: 18 of 379). The detailed route nevertheless finished clean in 64 minutes in run r18, on an idle machine. Runs r19 and r20 put lane 0's encoder pins on the north edge and lane 2's on the south edge: the lanes then filled both empty areas (15 to 17 squares over 70%), but the hold cells rose to 4,254 to 4,522 against r17's 3,597, so neither was routed
   * - L2
     - The macros were clocked 113.5 ps ahead of their issue registers at FF (run r11), where R7 needs 60 ps, and the bank read registers behind their read gates up to 270 ps after the macros at SS (run r13, after the tree), so every read data bit needed delay cells at SS (1,159 in r11). After the tree, hold missed on 3,725 endpoints (r13), because the gated branches were balanced coarsely against the free ones, and the hold repair then fixed the tree's skew with 4,316 delay cells against about 3,000 planned, which took utilization with spares to 55.7% against 52%.
     - high
     - The macro branch is built from the register tree's buffer, with a trunk in the central channel that the flow lengthens while the least advance at FF stays at 75 ps or more on its estimate (``flow/post_cts.tcl``). The tree builder balances the gated branches by level (``-balance_levels``).
     - Run r14 after the tree and at global route: hold cells by type, utilization with spares, macro clock advance at SS and FF, the read registers' lag, macro input hold at FF. Sign-off timing at FF and SS.
     - open: with the read registers in columns beside their banks and each read gate on its macro's clock buffer (runs r17 and r18), the hold cells are 3,597 (r13: 4,316) and the read registers follow their macros by 109.5 ps at FF and 185.9 ps at SS on the routed layout of r18; the macro clock advance is 75.9 ps at FF and 105.6 ps at SS there. Utilization with spares is 56.07% in r18 and 56.2% in r21 (the target check on the routed database), above the 50 to 54% window, about half a point of it from the output stage of L3. Attempts: the trunk on the macro branch (r14, r15), read gates on the macro branch alone (r16: 6,685 hold cells), the columns (r17, r18), and a finer trunk step with the pins of L1 (r20: 4,254 hold cells). Run r24 builds the tree without dummy loads (r22): 3,801 hold cells (3,230 ``HB4xp67``, 571 ``BUFx2``) and 55.87% at global route, against r21's 4,520 and 56.22% on the same placement. Run r25 keeps the dummy loads again, because without them setup missed by 55.5 ps in r24's sign-off: 3,997 hold cells at global route and 4,031 after its timing ECO round, and 56.2% utilization with spares on the final base (target check)
   * - L3
     - The encoder ready (S5) reaches about 160 output register enables a lane, and 239 of them missed setup by up to 18.6 ps at SS in sign-off (run r11), one through a 102 ps delay cell on ``enc2_ready``. The port budgets count from the register nearest the mean clock arrival, and the output registers' clock edges were 63 to 83 ps after that register's early edge at FF (run r13, after the tree, on-chip variation included), so the short path from ``enc2_ready`` to lane 2's valid register got the delay cell. Lanes 1 and 2 also had their output stages away from the middle of their pins.
     - medium
     - First the output stages were placed beside their own strips with the pins (L1), and the flow budgeted the ready 25 ps later than the specification. Run r14 left the ready paths up to 7.4 ps short of the specification's budget at global route (32.4 ps with the flow's margin), so placement alone does not fix them. Each packer now has an output stage of two beat registers read in turn through a head select (``rtl/qmux_packer.sv``). The beat registers load from the buffer whenever their turn comes and they are empty, so the ready reaches only five flops a lane: the two valid bits, the head select, the beat pulse and the block-done flag.
     - Bench, coverage and mutants on the changed RTL, the B1 bench, and the lane unit bench with new checks on the link (no bubble while ready, a stalled beat held, ready patterns, the credit rule, reset on a stalled beat), each seen failing on a planted fault. Run r15 at global route: setup and hold on the ready paths and on the encoder outputs (at least 20 ps of setup slack wanted). Sign-off timing at SS and FF.
     - covered (run r18): in sign-off on the extracted layout, setup is met at every corner in both modes (worst +10.4 ps at SS, not on a ready path) and no ready or encoder output path misses hold. Lane 2's encoder outputs keep +24.1 ps at SS. The bench, coverage, mutants and the lane unit bench pass on the changed RTL, with the bench figure unchanged at 14.06 bytes per cycle a lane
   * - L4
     - 46 pins missed the 320 ps slew limit at SS in sign-off (run r11), on the DMA input data, where one inverter drove each bit to the staging registers of all four bank pairs. The clock slew at TT reached 91 ps (limit 60) on 7 bank read registers, whose registers the packers had pulled 35 um and more away from their bank (run r13 register map).
     - medium
     - Each DMA data bit gets one buffer for its loads in the north bank row and one for the south row, at the centre of its loads, before the resizer (``flow/fanout_trees.tcl``). With the packers moved out of the bank field (L1), the bank read registers stay beside their bank, so the read gate's branch stays short.
     - Run r14 electrical report at global route. Sign-off slew and clock slew checks.
     - covered (run r34): sign-off of the final base ``eco_hold`` finds no pin over the slew limit at any corner in either mode (worst 307.5 ps at SS, 297.0 ps at TT, 318.3 ps at FF, the last on a load of ``net9750``, 118 loads behind a ``BUFx24``). On run r32's layout the round that routes every net again was not kept, and run r33's swaps left 7 pins over at SS and 9 at FF on four nets; run r34's slew round buffered them (``repair_design`` at a 3% margin and a repeater half way to ``net10287``'s four far loads, ``flow/eco_split.tcl``) and routed only the changed nets. Run r26: the timing ECO round repaired slew and capacitance 10% under the limits (``ECO_SLEW_MARGIN`` in ``flow/eco.mk``), and sign-off found no pin over the limit (worst 308.8 ps at SS, 311.3 ps at FF). Earlier: the clock slew passes in sign-off in run r18. 17 pins were still over 320 ps at SS (up to 355.7 ps, r11: 470 ps on 46 pins) and 12 at FF (321.4 ps) on the routed layout, on nets that the flow's repair at global route had left within the limit, among them a DMA intake register's output and bank read registers' outputs to scan inputs. In run r21 122 pins are over at SS (up to 359.9 ps) and in run r24 73 (up to 351.5 ps); the timing ECO rounds of r21 and r24 repaired them on their global routes, but neither round was kept (runs r21 and r24). Run r25's round was kept: 6 pins are over at SS (up to 322.7 ps) and 21 at FF (up to 327.1 ps) on the final base, on nets whose slew the round's route of every net made worse than its repair on the global routes foresaw. A trial that swapped three of their drivers to SLVT in place left 15 of the 26 pins over and was not kept (run r25)
   * - L5
     - Static IR drop was never computed: the spare gates of run r11 had no supply connection, and the M9 pitch and via stacks were not derived from the current.
     - medium
     - The supply of every cell is connected before the detailed route (``flow/supplies.tcl``). The grid is derived from the current in the specification's Power grid section.
     - Sign-off grid and ir checks.
     - covered (run r25): ``flow/rail_ends.tcl`` moves every clock-net driver and dummy load more than 1.35 um past the last M9 stack of its row back within that reach before the repair after the tree (414 of 3,896 cells in r25). Sign-off's drop on the final base is 0.86% on VDD and 1.43% on VSS, the worst still at ``clkbuf_4_7_0_core_clk_regs``, now 2.2 um further west. Earlier: the straps of each net stand 5.4 um apart from run r21 on. Sign-off's drop on r21's routed layout is 1.03% on VDD and 2.26% on VSS, at a clock tree dummy load beside the level-4 buffer ``clkbuf_4_7_0_core_clk_regs`` on the east end of a rail in the 7.5 um channel between bank 3 and the first list macro, 3.8 um from the nearest VSS strap and 1.1 um from the nearest VDD strap (r18, at 10.8 um: 2.40% and 2.21% at clock cells on rail ends in the pair channels). Without dummy loads (run r24) the same buffer still drops 2.06% on VSS (VDD 1.02%), so that channel needs a VSS stack nearer its east end or the buffer kept off the rail end
   * - FP1
     - The change for L1 to L4 (strips, pins, DMA repeaters, macro clock branch, tree balancing, the flow's ready budget) was reviewed against the requirements and the specification before its run, by a reviewer who had no part in it. Verdict: accept with changes. Two faults would have stopped the run: the macro rows were split at the die's middle, which now lies in the north row, so every macro counted as south and the clock tree step would have failed; and the trunk loop could stop below R7's 60 ps.
     - high
     - The rows are split at the banks' mean height, and a row without its five macros stops the flow. A trunk buffer stays only if the advance at FF stays at 75 ps or more, and an advance under 60 ps stops the flow. The DMA repeaters were split north and south instead of west and east, which would have stacked 256 buffers at each of two points in the central channel. Sizes, citations and the ready margin's wording were corrected, and the strip rule got a check on a bad input.
     - Run r14 (clock tree step log: rows, trunk buffers and advance). ``make floorplan-check-bad-pins``.
     - open

   * - FP2
     - The output stage of two beat registers (L3) was reviewed against the requirements and the specification before its run, by a reviewer who had no part in it. Verdict: accept with changes. A cycle-by-cycle comparison of the new and the old packer (44 runs of 30,000 cycles, with ready patterns, resets and a walker model that runs its credits down to zero) found identical link outputs, beat pulses and block-done flags, the buffer and the register behind the head never above 12 beats, and the ready's logic cone ending in the five flops named in L3.
     - medium
     - The specification claimed a figure of run r14 that had no record and a slack that no run had measured, and the integration notes, the flow's ready margin and this table still described the single register. The new path from the head select through a 2:1 select to the 158 link outputs of each lane is not derived, and the change adds about 158 flops and 158 select bits a lane (about 0.5 points of utilization, an estimate). The documents were corrected, and r14 is recorded.
     - Run r15 at global route: the encoder output paths and utilization with spares.
     - open

   * - FP3
     - The read register columns and the read gates' branches (L2) were reviewed against the requirements and the specification during run r17's detailed route, by a reviewer who had no part in them, on r17's reports and its database at global route. Verdict: accept with changes. No read data bit needs a delay cell, every read register lies within 5.1 um of its pin at global route, and the read gate's enable keeps over 200 ps of setup slack at SS. The gate, an ``ICGx1`` on dont-use, drives its four buffers over 27 um and takes about 116 ps at SS, most of the registers' 196.9 ps lag, which leaves 16.1 ps of hold at SS from the macro on its typical-only model.
     - medium
     - The specification's wording on the enable, on the column being held and on the IR drop at the channel ends was corrected. The branch rebuild now stops unless a gate clocks exactly its 128 registers and removes the emptied clock nets, and the floorplan check's failing case requires the read register rule's own failure. Left for the next placement: a stronger gate or a buffer at its output, spare groups kept off the columns (detailed placement moved 697 registers by up to 2.27 um around 60 spares), the read register rule on the legalized stages, and the row search by row segment.
     - Run r17 after the detailed route; the next run from placement.
     - open: the items left for the next placement (a stronger read gate, spares off the columns, the rule on legalized stages, the row search by segment) have not been acted on; runs r18 and r21 place as r17 did

Two points were noted without a fault.
An eight-beat output buffer leaves a window of four beats in B1 while a partial beat is open, which over the ten-cycle round trip with a repeater stage is 0.4 beats per cycle, less than the 0.5 that 8 bytes per cycle need (specification, section Credit window and throughput), so the buffer holds twelve beats.
The list length field cannot express 512 entries, so the largest list is 511 entries.

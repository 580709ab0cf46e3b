r26: slew margin in the timing ECO, B1 spare choice and route mending
=====================================================================

``make signoff`` in the worktree of run r25, at commit a69bf39. Its build
folder held r25's databases, so synthesis, placement, tree, global and
detailed route came from r25 unchanged (make found them up to date; only
the routed variant's GDS was streamed again from the same DEF), and every
step from sign-off's parasitics of the routed variant on ran again. The
changes against r25:

- the timing ECO repairs slew and capacitance 10% under the limits
  (``ECO_SLEW_MARGIN``), because r25's route of every net left 6 pins at SS
  and 21 at FF up to 7.1 ps over the 320 ps limit after the round had
  cleared them on the global routes;
- the B1 edit chooses each spare by its distance plus 2 um for each net
  wired over it, and takes a spare under a net with less than 30 ps of
  setup or 10 ps of hold slack in the base's sign-off timing only where no
  other is left (r25's respin missed setup by 14.5 ps on such a net);
- the B1 route is followed by two mend rounds (``flow/eco_mend.tcl``):
  the router's own rule check over the rerouted nets' wires frees both nets
  of each fault between a rerouted net and another, and routes them again.

ECO round
---------

On sign-off's parasitics of the routed variant (r25's routes, extracted
again) the round found what r25's round found: setup at SS -12.5 ps on 12
endpoints, hold at FF -5.3 ps on 15 and 69 slew pins over the limit. With
the margin it added 81 cells (47 buffers for slew, 44 of them ``BUFx2`` in
SLVT, and 34 ``HB4xp67`` hold cells) and resized 6, which cleared every miss
on the global routes of the 168 changed nets, in 4.7 minutes. The route
session then routed all 78,325 signal nets again on their guides, clean in
its eighth pass (29,984, 4,655, 3,607, 180, 10, 1, 1 and 0 violations) in
80.2 minutes on 12 threads at a peak of 38.1 GB. The flow's extraction of
the new variant ``eco`` against the routed one::

  eco-compare: BC max worst +130.5 ps in the base, +115.4 ps after the round
  eco-compare: BC min worst -13.7 ps in the base, +0.9 ps after the round
  eco-compare: WC max worst -5.5 ps in the base, +2.6 ps after the round
  eco-compare: WC min worst +1.6 ps in the base, +3.9 ps after the round
  eco-compare: no negative worst slack got worse

So the round held, and ``eco`` is the final base: 4,031 hold cells by the
flow's count (3,312 ``HB4xp67``, 718 ``BUFx2``, one ``BUFx3``), 56.16%
utilization with spares, taps and macros, macro clock advance 67.6 ps at
FF and 95.2 ps at SS, and the port registers' clock arrival at SS from
121.8 ps before to 89.4 ps after their mean, all on the flow's extraction.
19 of 377 squares of 10 um hold over 70% cell area.

.. image:: r26_eco_layout.png
   :alt: Cell density of the final base (19 of 377 squares of 10 um over 70%)

.. image:: r26_eco_routing.png
   :alt: Routed layout of the final base

Sign-off of the final base
--------------------------

``signoff run signoff/qmux.toml -D variant=eco --record`` (the record run
of ``make signoff``) gives SIGNOFF FAIL with 26 checks passed: electrical
fails only because its row in ``signoff/pending`` had nothing left to cover
("nothing fails under the pending row qmux:electrical: remove the row"),
and clocks is open under its row. The electrical row is removed in commit
57690d4. Routing, DRC (103 of 512 windows), LVS, crossings, grid, power,
IR drop and the netlist checks pass.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r25 (final base)
     - r26 (final base)
   * - Setup at SS
     - met, +2.7 ps
     - met, +3.4 ps (lane 2's ``word_read_q[0]`` to ``stage_data_q[11]``)
   * - Hold at FF
     - met, +1.1 ps
     - met, +0.9 ps (lane 2's walker ``step_header[10]`` to its packer's step queue)
   * - Slew, 320 ps
     - 6 pins over at SS (up to 322.7 ps), 21 at FF (up to 327.1 ps)
     - met at every corner in both modes; worst 308.8 ps at SS, 311.3 ps at FF
   * - Capacitance
     - met
     - met, worst 12.6 fF against 23.04 fF
   * - Port skew at SS
     - 67.8 ps, 41 of 1,337 registers
     - 66.7 ps, 39 of 1,337 registers (``u_grant.desc_q[9]`` latest); over at TT (64.9 ps) and FF (65.2 ps) too
   * - Clock slew at TT
     - 40.9 ps
     - 40.7 ps
   * - IR drop VDD / VSS
     - 0.86% / 1.43%
     - 0.86% / 1.42% (VSS 9.97 mV at ``clkbuf_4_7_0_core_clk_regs``)
   * - Power on the workload
     - 114.0 mW
     - 114.0 mW
   * - Utilization (sign-off, cells and macros)
     - 56.2%
     - 56.2%

The project's scripts on the final base: scan shift passes on all eight
chains, the four-state reset check passes, and the target check passes
every item but utilization with spares (56.2% against 50 to 54%); the
macro clock advance at FF is 101.4 ps at least over the issue registers on
the extracted parasitics.

With the electrical row removed (commit 57690d4), ``signoff run
signoff/qmux.toml -D variant=eco --release`` on the final base gave
SIGNOFF FAIL with 28 checks passed; failed: clocks. It ran with ``-j 4``
from a worktree of that commit whose build folder was this run's.

B1 respin
---------

``make signoff`` stopped in its B1 step: the first mend check, which read
the whole block into the router and held about 34 GB, was ended by the
kernel for want of memory when the base's ``--release`` run (above) was
started beside it. The B1 steps of the target's recipe were then run again
by hand in the same folder at the same commit::

   make b1-synth eco-b1 B1_BASE_VARIANT=eco
   signoff run signoff/qmux_b1.toml -D base=eco --record
   make b1-scan-shift b1-xcheck gds-xor gds-xor-bad spare-map B1_BASE_VARIANT=eco

The edit used 36 spares (15 for change A, 21 for change B); 256 of the
2,620 free spares lay under a net with little slack and none of those was
chosen. It rerouted 150 nets, 58 of them wired over the used spares
(r25: 192 and 102), clean in the router's view after the seventh pass (328,
41, 33, 8, 3, 3 and 0 violations) in 15.1 minutes. The mend rounds:

.. list-table::
   :header-rows: 1

   * - Check
     - Faults between a rerouted net and another
     - Nets freed and routed again
     - Check and route (minutes)
   * - after the route
     - 47
     - 61
     - 5.5 and 15.8
   * - after the first mend round
     - 32
     - 42
     - 6.7 and 13.9
   * - after the second mend round
     - 25 (left)
     - 33 (not routed)
     - 6.1

213 nets were rerouted in all. ``signoff run signoff/qmux_b1.toml -D
base=eco --record`` gives SIGNOFF FAIL with 24 checks passed: electrical
fails only because its ``qmux_b1`` row had nothing left to cover (the
respin meets the slew limit, worst 311.4 ps at FF), and routing, DRC, slack
and clocks are open under their rows. Frozen (no cell added, removed,
resized or moved; clock tree, pins, outline and layers up to V0 kept),
equiv, rtl, gatesim, LVS and IR drop (VDD 0.86%, VSS 1.46%) pass.

- Setup at SS misses by 38.4 ps on 3 endpoints (75.4 ps in all), on
  change A's own path in lane 2: from ``request_word_q[0]`` through the new
  credit compare (``spare_153_nor2``, ``spare_260_nand2``, beside the credit
  registers) to the gate at ``bank_req_valid`` (``spare_91_ao22``), 35 um
  west; the compare's NAND drives 15.7 fF at a 204 ps slew. The new spare
  choice weighs the nets wired over a spare and their slack, but not the
  slack of the changed path itself, and here it took gates further from
  the path than the nearest ones. r25's miss on a rerouted neighbour net
  is gone. Hold is met (+0.9 ps at FF).
- Routing: 24 faults of sign-off's routing check (corner spacing 7 on M2
  and 13 on M3, end-of-line 4 on M5), and DRC: 5 corner-spacing markers (1
  on M2, 4 on M3) in 103 of 512 windows, all between rerouted and held
  wires (r25: 73 and 23).
- Port skew, as in the base (66.8 ps at SS).

The project's scripts on the B1 database pass: scan shift on all eight
chains, the four-state reset check, the GDS XOR (and ``gds-xor-bad`` fails
on a copy with one cell moved, as it must), and the spare map
(``scripts/spare_map.txt``, 262 groups, 36 spares in use). The XOR
report, shortened::

  layer          gds  base shapes    b1 shapes  xor shapes  xor area um2
  NWELL         1/0       213444       213444           0      0.000000
  FIN           2/0      2137060      2137060           0      0.000000
  GATE          7/0      2188561      2188561           0      0.000000
  ACTIVE       11/0       513763       513763           0      0.000000
  LISD         17/0      2554492      2554492           0      0.000000
  V0           18/0      6084033      6084033           0      0.000000
  SLVT         97/0         5727         5727           0      0.000000
  LVT          98/0       207717       207717           0      0.000000
  (17 layers in all, every one with 0 XOR shapes)
  GDSXOR PASS: 17 layers below M1 are equal

``make views`` built the views of ``eco`` and ``b1`` from this run's
databases, and ``make views-check`` passes on both.

``signoff run signoff/qmux_b1.toml -D base=eco --release`` on the B1
database, with the ``qmux_b1`` rows of commit 20a2d11, gave SIGNOFF FAIL
with 25 checks passed; failed: routing, drc, slack, clocks and record. The
record check failed because that commit's ``runs/signoff.csv`` still held
r25's B1 figures, which this record's commit replaces.


Trials on run r25's databases
-----------------------------

These ran outside ``make signoff`` before it, on r25's routed variant and
final base; their folders are not kept.

ECO edit with the slew margin
  On r25's routed variant and sign-off's parasitics of it, the repair
  with the margin treated 45 nets with 47 buffers (r25's round: 9), and
  the round added 81 cells and resized 6 (r25: 43 and 6); every setup,
  hold, slew and capacitance miss was cleared on the global routes.

Clock net splits (not kept)
  The port registers' clock skew is set by the level-4 net of
  ``clkbuf_4_2_0_core_clk_regs``: that buffer stands at (60.3, 126.8) um,
  east of its 17 leaf buffers, which it reached from 371 to 431 ps at SS
  (flow's measure on sign-off's parasitics), and the grant descriptor
  registers on the far western leaves were the latest port registers. A
  trial stage split each clock net whose buffer loads were reached more
  than 40 ps apart: a copy of the driver on the same input net, at the
  centre of the late half of the loads, took those loads over, and the
  changed nets got the placement's estimate. It split three level-4 nets
  (``clknet_4_2_0``, ``clknet_4_6_0`` and ``clknet_4_7_0``, 13 of 17, 18 of
  23 and 20 of 23 loads). On that estimate the latest port register came
  18 ps earlier (90.3 to 72.3 ps after the mean, where about 47 ps is
  needed on the same measure), and setup then missed on 18 endpoints
  (-31.4 ps) and hold on 77 (-32.3 ps at FF) before any repair. The
  repair could not run after the estimate (EST-0104, inconsistent
  parasitics), and the gain was short of the limit, so the stage was not
  kept; port skew stays open.

B1 edit and mend rounds on r25's final base
  With the new spare choice, 36 spares were used (15 for change A, 21 for
  change B), 250 of the 2,620 free spares lay under a net with little
  slack and none of those was chosen, and 65 nets wired over the used
  spares were rerouted (r25: 102), 156 nets in all (r25: 192). The route
  was clean in the router's view after its sixth pass (420, 32, 18, 2, 2
  and 0 violations) in 16.0 minutes. The mend rounds then found:

  .. list-table::
     :header-rows: 1

     * - Check
       - Faults between a rerouted net and another
       - Nets freed and routed again
       - Check and route (minutes)
     * - after the route
       - 47
       - 67
       - 4.1 and 14.7
     * - after the first mend round
       - 39
       - 54
       - 5.1 and 14.7
     * - after the second mend round
       - 24 (left)
       - 32 (not routed)
       - 6.3

  The faults are counted as the router's check lists them, some pairs
  more than once. The same check on r25's B1 database found 85 faults
  between a rerouted net and another, where sign-off's routing check had
  counted 73. Four of the 24 involve a clock net, whose wires the
  rounds keep; the others are new faults between the freed nets' new
  wires and held wires. The rounds halve the faults in two rounds but do
  not converge to none, since each route again holds every other net as
  special wiring.

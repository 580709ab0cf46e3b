r17: read register columns
==========================

Run r16's synthesis and floorplan, placed again with each bank's read
registers held in a column beside the macro's read pins
(``flow/read_columns.tcl``), and each read gate on its macro's clock
buffer with a branch of one buffer per 32 registers (``flow/post_cts.tcl``),
at commit b591516 (``make gds BACKEND_VARIANT=r17``, 8 threads, the
detailed route on 12). Placement to the end of global route took 53
minutes beside a CI run.

Placement and clock tree
------------------------

The column script placed all 1,024 read registers (``FLW-0874``), and the
placer held them. After the tree, every read gate's 31 to 33 tree buffers
gave way to four, the trunk took three buffers (advance 75.5 ps at FF,
111.8 ps at SS), and the read registers followed their macros by up to
188.5 ps at SS (r16: 201.2). Before the repair after the tree, hold missed
on 3,297 endpoints (r13: 3,725), with a total of -29.5 ns (r15: -86.8 ns).

Global route
------------

No overflow, 20.0% of the tracks used, 823,020 um of wire on 77,400 nets,
pin access 12 minutes. With the global routes' parasitics
(``qmux_5_1_grt_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (global route parasitics)
     - r13
     - r17
   * - Worst setup slack at SS (ps)
     - +0.9
     - +1.0 (no endpoint short)
   * - Worst hold slack at FF (ps)
     - -9.0 (1 endpoint)
     - -2.2 (2 endpoints, lane 2's head select copies on the ready)
   * - Ready paths, setup at SS with the flow's 25 ps (lanes 0, 1, 2)
     - +0.9, +5.6, +1.65 (without the 25 ps)
     - +1.6, +2.8, +1.4
   * - Encoder outputs, setup at SS (lanes 0, 1, 2)
     - n/a
     - +16.7, +40.4, +6.2
   * - Hold cells
     - 4,316 (3,450 ``HB4xp67``, 866 ``BUFx2``)
     - 3,597 (3,147 ``HB4xp67``, 450 ``BUFx2``)
   * - Utilization with spares, taps and macros
     - 55.65%
     - 56.07%
   * - Macro clock advance at FF / SS (ps)
     - 81.0 / n/a
     - 71.3 / 104.5
   * - Read registers after their macro, FF / SS (ps)
     - 204 / 286
     - 112.6 / 196.9
   * - 10 um squares over 70% cell area
     - 18 of 379
     - 19 of 377

The hold cells fell by 719 against r13 and by 3,088 against r16, and the
hold repair at global route took 8 minutes (r16: 50). Utilization is 0.42
points above r13's: the output stage of two registers and the select
copies (commits 5ce650c and 329188d) added about 500 flops and 474 select
bits, about half a point by the estimate of design review FP2, which no
placement removes. The register map shows lane 2's packer in the east half
of the south strip and in the central channel. The west half of the south
strip and the north-west corner still hold almost no cells.

.. image:: r17_grt_layout.png
   :alt: Cell density after global routing

.. image:: r17_grt_congestion.png
   :alt: Estimated routing congestion after global routing

.. image:: r17_grt_modules.png
   :alt: Registers coloured by module after global routing

Detailed route
--------------

The detailed route ran with the committed settings (at most 10 passes, 12
threads), beside a CI run for its first 40 minutes. Pin access and track
assignment took about 4 minutes, and the first pass 45.6 minutes, with
27,868 violations (r13: 28,961 in 51 minutes; r11: 28,096), at a peak of
32.4 GB::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    307      0    323      0     31      0     16      0
  EOL                  0   1170      0    227      0    142      0     16      0     18      0      2
  Metal Spacing      220    637      0   1679      0    363      0    229      0    293      0      8
  Recheck             22   4927      0   2977      0    646      0    119      0      8      0      1
  Short                0   2676    122   1380     10    223     28    170      1     48     12     12
  eolKeepOut           0   7125      0    898      0    610      0     78      0     65      0     29

Most violations are on M2 (end-of-line keep-outs, shorts and rechecks),
as in r13, so the floorplan change reduced the first pass's count by only
4%.
The second pass took 58.8 minutes and left 3,407 violations (r13: 3,445),
at a peak of 36.4 GB, 915 of them end-of-line keep-outs on M2 and 581
metal spacing and 495 shorts on M3. The third pass was running when this
record was written, and the session's end stopped the route there, so r17
has no routed database, no sign-off run and no B1 ECO on a routed base.
Its next run continues from its global-route database, which the build
folder keeps.

Verdict at global route
-----------------------

r17 is at least as good as r13 on setup, hold, hold cells and congestion,
one 10 um square more is over 70%, and utilization is 0.42 points higher,
which the RTL's added registers explain. The detailed route was started on
it with those two exceptions noted here. Its first two passes came out
within 4% and 1% of r13's counts, so the floorplan change has not yet
shortened the route.

Top with the denser grid and the trunk aimed from flat timing: SIGNOFF PASS
===========================================================================

Run top-route-5 took the top from its floorplan to GDS on the same synthesis and tile views as
run top-route-4, on eleven threads, with two changes (commit 936295a).

Grid
----

Top-route-4 dropped 3.23% on VSS and 2.39% on VDD at the result banks (limit 1.6%). We rebuilt
the grid of its routed database with pdngen and ran our own static analysis on it, with the cell
powers and feed points of that sign-off run and each layer's resistance in turn set near zero.
The drop at ``u_res_bank1`` went from 22.6 mV to 11.9 mV without M5 resistance, 14.4 mV without
the V5 to V7 cuts, 15.2 mV without M9 and 18.9 mV without M8. Widening only M8 and M9 over the
banks, as the first floorplan planned, would not have been enough, so the grid changed over the
whole macro.

.. list-table::
   :header-rows: 1

   * - grid on top-route-4's database
     - VSS drop (mV)
     - VDD drop (mV)
   * - as built (M5 0.12 um at 5.4 um, M8 and M9 at 10.8 um)
     - 22.6
     - 16.7
   * - M8 and M9 at 5.4 um
     - 11.1
     - 8.5
   * - M5 0.216 um, M9 at 5.4 um, M8 at 10.8 um
     - 10.2
     - 9.5
   * - M5 0.216 um, M8 and M9 at 5.4 um (taken)
     - 6.7
     - 6.8

The taken grid doubles the M5 to M8 stacks (now two columns of cuts) and puts every bump pad over
two or three M9 straps of its rail. ``make top-sources`` wrote the new feed points (135 on VSS,
198 on VDD). Global routing still had no overflow, M5 at 7.4% and M6 at 9.5% of their resources.

Clock
-----

Flat timing of top-route-4 put the tiles' register medians 52 ps after the top's, where the
placement estimate of the clock tree step had put them 8 ps apart. The trunk now aims the tiles
44 ps earlier in the estimate (``::trunk_tile_bias`` in flow/sch_top/clock_trunk.tcl). That took
four pads in front of the top's tree instead of one. The second one stopped the first attempt
with RSZ-3017, because insert_buffer refuses a kept load, so a pad's load is released for the
insertion and kept again after it.

::

   Trunk, top root round 4: top registers' median 508.5 ps, tile pin target 270.8 ps
   Tile clock trunk: 38 cells, 4 pads in front of the top's tree; tile pins 267.1 to 277.2 ps
   Early leaves, round 0: top registers end at 573.7 ps, the tiles' at 546.0 ps, floor 488.7 ps; 153 pads

Hold repair inserted 2,157 buffers after the tree and 243 after global routing. The router
converged in seven passes (4,519, 383, 190, 4, 1, 1 and 0 markers). Floorplan to GDS took 1 h
26 min. Picture: sch_top_final_5.png.

Sign-off
--------

``signoff run signoff/sch_top.toml -j 11 --record`` (runs/sch_top_signoff.txt, runs/signoff.csv):
**SIGNOFF PASS**, 29 checks passed, with ``levels`` on the tile's passing run. A first
``--only ir`` run (own output folder) passed and asked for the two IR rows of signoff/pending to
be removed, which emptied the file.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5
   * - setup slack, worst (SS)
     - +76.4 ps
     - +44.6 ps
   * - hold slack, worst (FF)
     - +6.6 ps
     - +11.2 ps
   * - clock latency and skew over the top's own registers (SS)
     - 415.3 ps, 93.6 ps
     - 452.7 ps, 82.4 ps
   * - port skew, clock slew
     - not noted
     - 25.0 ps, 42.6 ps
   * - static IR drop (limit 1.6%)
     - 3.23% VSS, 2.39% VDD
     - 0.95% VSS, 0.99% VDD
   * - power of the ``sustained`` run (SRAMs from budget, estimate)
     - 48.4 mW
     - 48.2 mW
   * - DRC, cells over both levels, utilization
     - 0, 145,182, 66.2%
     - 0, 145,182, 66.2%

The worst setup path now runs from ``u_broadcaster/bank`` to ``u_collector/tile_select[7]``,
whose capture clock came earlier with the tiles' new aim.

Own checks on the routed levels
-------------------------------

These ran on tile-route-5 with its ECO and on this run's routed top (``LEVEL_STAGE=6_final``
where the target takes it).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-flat-timing``
     - setup +44.6 ps, hold +31.0 ps (SS) and +5.4 ps (FF), insertion 540.3 ps (limit 595, met),
       skew 100.9 ps (limit 100, missed by 0.9 ps)
   * - ``make check-power``
     - idle 10.71% and two subbands 33.73% of full load (limits 15% and 35%), POWER RATIOS PASS;
       standard cells 2.30, 7.25 and 21.51 mW (SRAMs from the kit's typical views, estimate)
   * - ``make check-scan-shift``, ``make check-scan-shift-top``
     - tile 4 chains, 3,817 flops; top 8 chains, 33,049 flops; all shift
   * - ``make check-clock-gating``
     - tile 96.4%, top's own flops 95.4%, block 96.4% (limit 90%)
   * - ``make check-vt-share``
     - SLVT 0.6% at both levels (limit 25%)

The power script now fails only on drivers with loads that lack parasitics. The 1.47% of drivers
without them are the tree's dummy loads and unread SRAM outputs. The script failed as intended on
a top SPEF less ten nets (10 loaded drivers found).

Flat skew
---------

The registers of both levels now lie between 439.4 ps (``u_tile4`` and ``u_tile5`` matrix rows)
and 515.8 ps, except seven top registers on leaves of one to three registers: ``tile_rst_n[2]``,
``[5]`` and ``[6]``, ``u_tile_clock_ctl/enable[4]``, ``[5]`` and ``[7]`` and one bus stage's
``valid_out``, at 522.5 to 540.3 ps. Only ``enable[7]`` lies more than 100 ps after the earliest
register. These are the lone registers whose long leaves the trunk script splits, and the split
adds a level. This miss is open. An ECO stage (flow/sch_top/eco_clock_leaves.tcl, ``make top-eco``) takes the
split buffers that clock a single register out and hangs each register on the leaf that fed its
buffer. Its first run removed 14 such buffers, ``enable[7]``'s among them, and was stopped in the
router: 1,223, 965 and 965 markers after three passes (M1 and M2 spacing mostly, 528 on M1 in
every pass), about 15 minutes a pass on eight threads. The cause of the M1 markers was not traced.
The stage is not part of ``make top``, and sign-off and the own checks above take the base
variant. It stands in signoff/pending under a key
of our own (``flat_timing:skew``), added after the sign-off run above; ``signoff run --only
lock,ir`` with the row in place still passed.

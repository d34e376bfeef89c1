Closing run: make signoff at one commit, both levels signed off with the outline goals
====================================================================================

``make signoff`` ran in a clean checkout of commit 6130438 with an empty build folder, from 15:22
to 22:00 (6 h 38 min, with other work beside it) on fifteen cores, and nothing in the checkout changed while it ran. The commit adds
the specification's limits with the outline goals (``die_area_um2`` at most 5,100 um2 for the
tile and 69,400 um2 for the top) to the flow of runs tile-route-8 and top-route-9. make exited
0.

Runs: tile-route-9 (the tile stage, fifteen threads) and top-route-10 (the top stage, eight
threads, on tile-route-9's views). Both reproduce the runs before them figure for figure, as the
flow's inputs did not change.

- Tile: global route without overflow, then the router's markers 9,025, 2,009, 1,749, 66, 17,
  9, 9, 10 and 0 after its nine passes, in 3 h 24 min (runs/tile_drt_study.rst has the cause).
  ``signoff run signoff/sch_tile.toml -j 7 --record``: **SIGNOFF PASS sch_tile: 27 passed**,
  with the goals ``die_area_um2`` 5,085 (at most 5,100) and ``bench_max_tile_latency`` 489 (at
  most 560). Setup +13.9 ps, hold +8.8 ps (FF), clock latency 216.9 ps, skew 51.0 ps, clock
  slew 45.0 ps, IR drop 0.31%, 3.38 mW, 68.5% of the core, 16,909 logic cells.
- Top: 136 and 4 pads on early leaves, the router's markers 4,607, 431, 235, 10, 2, 2 and 0 in
  1 h 17 min. ``signoff run signoff/sch_top.toml -j 15 --record``: **SIGNOFF PASS sch_top: 29
  passed**, with the goals ``die_area_um2`` 69,301 (at most 69,400), slot latency 1,050 (at
  most 1,150) and set interval 752 (at most 900). Setup +42.9 ps, hold +11.3 ps (FF), clock
  latency 457.7 ps, skew over the top's registers 89.8 ps, port skew 41.6 ps, clock slew
  43.2 ps, IR drop 0.98%, 48.4 mW (SRAMs from typical views: estimate), cell area 2,185.0 um2,
  9,910 logic cells.

The check lines are in runs/sch_tile_signoff.txt and runs/sch_top_signoff.txt, the figures in
runs/signoff.csv. signoff/pending holds no row.

Own checks (make -k, all run)::

   FOUR-STATE PASS
   CLOCK GATING PASS limit 90%   (sch_tile 96.4%, sch_top 95.4%, chip 96.4%)
   VT SHARE PASS limit 25% SLVT  (sch_tile 0.6%, sch_top 0.7%, chip 0.6% of 172,095 cells)
   SCAN SHIFT PASS 4 chains, 3817 flops
   SCAN SHIFT PASS 8 chains, 33049 flops

   mode      check           value ps  limit ps        note
   func  SS  setup               42.9       0.0  PASS  u_collector/sel_pull[0]$_SDFFE_PN0P_/D
   func  SS  hold                24.8       0.0  PASS  u_collector/group_data[58]$_DFFE_PP_/SI
   func  SS  insertion          553.1     595.0  PASS  tile_rst_n[6]$_DFF_P_/CLK
   func  SS  skew                92.2     100.0  PASS  gen_branch[2].u_bus_stage/data_out[63]$_DFFE_PP_/CLK to tile_rst_n[6]$_DFF_P_/CLK
   func  FF  hold                 8.8       0.0  PASS  u_tile4/u_sel_out/left[1]$_SDFFE_PP0P_/SI
   shift SS  setup             4492.2       0.0  PASS  u_res_drain/out_word[1]$_DFFE_PP_/D
   shift SS  hold                24.8       0.0  PASS  u_collector/group_data[58]$_DFFE_PP_/SI
   shift FF  hold                 8.8       0.0  PASS  u_tile4/u_sel_out/left[1]$_SDFFE_PP0P_/SI
   FLAT TIMING PASS

   run          total mW   macro mW   cells mW  annotated
   idle          12.6922    10.2006     2.4916    100.00%
   partial       17.6406    10.2008     7.4398    100.00%
   sustained     31.8918    10.2011    21.6907    100.00%

   ratio                   value    limit  verdict
   idle / sustained       11.49%      15%     PASS
   partial / sustained    34.30%      35%     PASS
   POWER RATIOS PASS

Worst paths at sign-off
-----------------------

``make closure-paths`` (scripts/closure_paths.tcl) on the sign-off netlists and parasitics of
this run, one path for each endpoint. Depth counts the cells between launch and capture.

.. list-table:: Setup at SS
   :header-rows: 1

   * - level
     - slack (ps)
     - depth
     - start
     - end
   * - tile
     - 13.9
     - 6
     - ``bc_kind[0]`` (port)
     - enable of clock gate ``_139_``
   * - tile
     - 92.2
     - 8
     - ``bc_kind[0]`` (port)
     - ``bc_valid_q``
   * - tile
     - 152.7
     - 6
     - ``rst_n`` (port)
     - ``reset``
   * - tile
     - 157.8
     - 10
     - ``u_pair_seq/pair_j[2]``
     - enable of clock gate ``u_pair_eval/_720_``
   * - tile
     - 183.2
     - 11
     - ``u_elim/remaining[10]``
     - ``u_elim/remaining[2]``
   * - top
     - 42.9
     - 20
     - ``u_collector/tile_busy[7]``
     - ``u_collector/sel_pull[0]``
   * - top
     - 45.8
     - 20
     - ``u_collector/tile_busy[7]``
     - ``u_collector/pulls_left[3]``
   * - top
     - 52.5 to 54.6
     - 20
     - ``u_collector/tile_busy[7]``
     - ``u_collector/sel_pull[4]``, ``[3]``, ``[7]``

- The tile's three worst paths start at its ports. The port budget gives ``bc_kind[0]`` 667 ps
  after the reference register's clock, and three hold buffers (102 ps) sit on the input for
  its hold budget, so the rest of the cycle is three gates and the clock gate's 48 ps setup.
- Inside the tile, the multiplier's clock gate enable from the pair counter and one elimination
  round have 158 and 183 ps to spare.
- At the top, every one of the five worst paths is the collector's select. It runs from the
  tile busy flags through the broadcaster's idle decode and the tile clock control into the
  select priority (20 cells, two of them hold buffers of 82 ps together, and a 16-load AO21 of
  97 ps).

.. list-table:: Hold at FF
   :header-rows: 1

   * - level
     - slack (ps)
     - depth
     - start
     - end
   * - tile
     - 8.8
     - 0
     - ``u_ctrl/state[2]``
     - scan input of ``u_sel_out/left[1]``
   * - tile
     - 8.8
     - 2
     - ``u_matrix/lower_shift[28]``
     - ``u_matrix/g_row[25].lower_q[22]``
   * - tile
     - 8.9
     - 2
     - ``u_matrix/upper_shift[17]``
     - ``u_matrix/g_row[31].upper_q[17]``
   * - top
     - 11.3
     - 0
     - ``u_res_drain/buffer_head[1]``
     - scan input of ``u_broadcaster/hub_data[46]``
   * - top
     - 11.6
     - 4
     - ``u_rec_ingress/write_data[15]``
     - SRAM ``u_rec_bank0/u_ram`` pin ``wd_in[15]`` (typical view: estimate)
   * - top
     - 12.4
     - 2
     - ``u_rec_ingress/presence[88]``
     - scan input of ``u_rec_ingress/presence[444]``

Every hold path ends within a few ps of the flow's 10 ps hold margin, as hold repair leaves them.
They are scan links and short shift paths between registers on different leaves of the tree.

Clock arrivals over both levels
-------------------------------

Flat timing (scripts/flat_timing.tcl, func at SS with the 5% late derate) on this run's
netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - level
     - clock pin (ps)
     - earliest register (ps)
     - latest register (ps)
   * - top
     - 0 (``clk_core``)
     - 460.9
     - 553.1
   * - ``u_tile0``
     - 288.4
     - 480.9
     - 533.5
   * - ``u_tile1``
     - 289.4
     - 481.7
     - 534.4
   * - ``u_tile2``
     - 287.1
     - 479.5
     - 532.1
   * - ``u_tile3``
     - 285.2
     - 477.5
     - 530.2
   * - ``u_tile4``
     - 283.2
     - 475.3
     - 528.0
   * - ``u_tile5``
     - 283.0
     - 475.2
     - 527.9
   * - ``u_tile6``
     - 271.6
     - 464.1
     - 516.7
   * - ``u_tile7``
     - 273.0
     - 465.3
     - 517.9

The earliest register of both levels is ``gen_branch[2].u_bus_stage/data_out[63]`` at 460.9 ps and
the latest ``tile_rst_n[6]`` at 553.1 ps, so the insertion delay is 553.1 ps (limit 595) and the
skew 92.2 ps (limit 100).

The earliest register is a top register at a bus stage, and the latest is a top register of the
tiles' reset fan-out. The tiles' registers all lie between the two, so the 7.8 ps of skew margin
is held by two of the top's own branches, not by the tile trunk.

Power by level and group
------------------------

The split comes from ``make handoff`` (scripts/handoff_power.tcl) on the build of runs
tile-route-8 and top-route-9, whose bench activity and power figures equal this run's (its
standard-cell totals differ from the table above by under 0.1%). It was not rerun on this build.
Figures are at TT on the bench's activity with extracted parasitics, in mW. The ratio of the
specification counts standard cells only.

.. list-table::
   :header-rows: 1

   * - group
     - partial, top
     - partial, tiles
     - sustained, top
     - sustained, tiles
   * - clock
     - 1.995
     - 2.229
     - 2.215
     - 8.049
   * - registers
     - 0.203
     - 1.193
     - 0.372
     - 4.176
   * - combinational
     - 0.176
     - 1.644
     - 0.634
     - 6.250
   * - standard cells
     - 2.374
     - 5.066
     - 3.221
     - 18.475

At full load the tiles take 18.5 of the 21.7 mW. With two of eight subbands active they take
5.1 mW, more than the 2/8 share of 4.6 mW, and the top's own cells take 2.4 mW, of which
2.0 mW is its clock tree, which runs whatever the load. The top's clock alone is 9.2 points of
the 34.30%, and the tiles' clocks another 10.3.

What failed or was not checked
------------------------------

- The flow and its results are those of runs tile-route-8 and top-route-9. The run shows that
  they rebuild exactly from one commit, with the outline goals added.
- ``make handoff`` and ``make release`` were not part of this commit. ``make handoff`` did not
  run on this build, and the power split above is from the hand-off run on the previous build.
- After make signoff, ``signoff run --release`` ran on this build at both levels, each into a
  folder of its own beside other work (-j 4 and -j 6). Both passed the release bars::

     SIGNOFF PASS sch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SIGNOFF PASS sch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
- The five mutant survivors of runs tile-route-8 and top-route-9 stay, as listed in
  doc/design_review.rst, row 11.

Release 1.0: make signoff and the release bars at commit 0a43db0
=================================================================

``make signoff`` ran in a clean checkout of commit 0a43db0 with an empty build folder, from
03:33 to 06:25 (2 h 52 min) on this machine's fifteen cores, and nothing in the checkout changed
while it ran. It built both levels to GDS, ran ``signoff run`` at both levels, every own check
and ``make handoff``. make exited 0. The commit holds the flow of runs tile-route-9 and
top-route-10 (runs/make_signoff_10.rst) with ``make handoff`` and ``make release`` added.

Runs: tile-route-10 (the tile stage, fifteen threads) and top-route-11 (the top stage, eight
threads, on tile-route-10's views). Both reproduce runs tile-route-9 and top-route-10 figure for
figure, as the flow's inputs did not change.

- Tile: stage from 03:33 to 05:04 (1 h 31 min). Global route without overflow, then the
  router's markers 9,025, 2,009, 1,749, 66, 17, 9, 9, 10 and 0 after its nine passes, in
  1 h 21 min. ``signoff run signoff/sch_tile.toml -j 7 --record`` (05:04 to 05:10):
  **SIGNOFF PASS sch_tile: 27 passed**, with the goals ``die_area_um2`` 5,085 (at most 5,100)
  and ``bench_max_tile_latency`` 489 (at most 560). Setup +13.9 ps, hold +8.8 ps (FF), clock
  latency 216.9 ps, skew 51.0 ps, clock slew 45.0 ps, IR drop 0.31%, 3.38 mW, 68.5% of the
  core, 16,909 logic cells.
- Top: stage from 05:04 to 05:49 (45 min), on eight threads beside the tile's sign-off.
  Global route without overflow, then the router's markers 4,607, 431, 235, 10, 2, 2 and 0
  after its seven passes, in 36 min. ``signoff run signoff/sch_top.toml -j 15 --record``
  (05:49 to 06:00): **SIGNOFF PASS sch_top: 29 passed**, with ``levels``, DRC, LVS and IR drop
  among them and the goals ``die_area_um2`` 69,301 (at most 69,400), ``bench_max_slot_latency``
  1,050 (at most 1,150) and ``bench_set_interval`` 752 (at most 900). Setup +42.9 ps, hold +11.3 ps (FF), clock
  latency 457.7 ps, skew over the top's registers 89.8 ps, port skew 41.6 ps, clock slew
  43.2 ps, IR drop 0.98%, 48.4 mW (SRAMs from typical views: estimate), cell area 2,185.0 um2,
  66.2% of the core, 9,910 logic cells; 145,182 logic cells over both levels.

The check lines are in runs/sch_tile_signoff.txt and runs/sch_top_signoff.txt, the figures in
runs/signoff.csv. signoff/pending holds no row.

Own checks (make -k, all run)::

   FOUR-STATE PASS
   sch_tile   flops   3817  gated   3681  share  96.4%
   sch_top    flops   2515  gated   2400  share  95.4%
   chip       flops  33051  gated  31848  share  96.4%  (sch_top own 2515 + 8 x sch_tile 3817)
   CLOCK GATING PASS limit 90%
   sch_tile   cells   19716  SLVT    115   0.6%  LVT  10754  54.5%  RVT   8847  44.9%
   sch_top    cells   14367  SLVT     99   0.7%  LVT   5413  37.7%  RVT   8855  61.6%
   chip       cells  172095  SLVT   1019   0.6%  LVT  91445  53.1%  RVT  79631  46.3%  (sch_top own + 8 x sch_tile)
   VT SHARE PASS limit 25% SLVT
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
   run          total mW   macro mW   cells mW  annotated    sim s    sta s
   idle          12.6922    10.2006     2.4916    100.00%        5      136
   partial       17.6406    10.2008     7.4398    100.00%        7      143
   sustained     31.8918    10.2011    21.6907    100.00%       11      158
   ratio                   value    limit  verdict
   idle / sustained       11.49%      15%     PASS
   partial / sustained    34.30%      35%     PASS
   POWER RATIOS PASS

The release bars
----------------

``make release`` runs both levels' release bars side by side once make signoff has ended. To
save time they ran instead as soon as each level's sign-off verdict was out, each with the
command that ``make release`` gives it, on cores 8 to 14 with seven threads (``make release``
runs the top's on cores 0 to 7 with eight), each into its own folder under
build/signoff/release/. Neither changed the checkout or the build of make signoff:

- ``taskset -c 8-14 signoff run signoff/sch_tile.toml -j 7 --release --out
  build/signoff/release/sch_tile``, 05:10 to 05:17, beside the top's flow::

     SIGNOFF PASS sch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

- ``taskset -c 8-14 signoff run signoff/sch_top.toml -j 7 --release --out
  build/signoff/release/sch_top``, 06:00 to 06:22, beside the own checks and ``make handoff``::

     SIGNOFF PASS sch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their check lines are in runs/sch_tile_release.txt and runs/sch_top_release.txt.

Hand-off views
--------------

``make handoff`` ran last in make signoff, from 06:19 to 06:25 (351 s, 29 tool runs, at most
three at a time), and printed **HANDOFF PASS**. It wrote build/handoff/sch_tile/ and
build/handoff/sch_top/ (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply
pins, SPEF at SS, TT and FF, SDC for ``func`` and ``shift``, and the three power reports) and
read each view back into build/handoff/readback.txt: every row is PASS, INFO or NOTE, and none
is FAIL. From the read-back:

- LEF, read in OpenROAD: ``sch_tile`` 86.795 x 58.586 um, 125 pins as routed, all signal pins
  on the north edge on M5, 11 ``VDD`` and 11 ``VSS`` shapes on M6, obstructions on M1 to M6.
  ``sch_top`` 343.602 x 201.690 um, 122 pins as routed, OVERLAP rectangles covering 59,616.4 um2,
  the whole L, with none in the notch, which starts at (206.172, 131.220) and takes 40.00% of
  the width and 34.94% of the height; obstructions on M1 to M7; 135 ``VDD`` and 133 ``VSS``
  shapes on M8 and M9.
- GDS, read in KLayout: top cells ``sch_tile`` and ``sch_top`` at the LEF sizes; eight
  placements of ``sch_tile`` in ``sch_top``, 254,860 shapes, equal to sch_tile.gds; the four
  SRAMs as empty cells (abstract only); no drawn shape in the notch, only the die-area marker
  (235/0) and the blockage marker (31/0).
- Netlists, linked in OpenROAD and OpenSTA: 19,716 and 14,379 instances, none without a view,
  no cell supply pin off ``VDD`` and ``VSS``. SPEF: no loaded driver without parasitics at any
  corner, at either level.
- SDC, read on the hand-off netlist and SPEF at SS: each gives the slack of the project's own
  constraints (tile ``func`` setup 13.9 ps, hold 31.5 ps; top ``func`` 42.9 ps and 24.8 ps;
  tile ``shift`` 3,569.9 ps and 31.5 ps; top ``shift`` 4,504.9 ps and 24.8 ps).
- Liberty, read in OpenSTA: every netlist port present at each corner (123 for the tile, 120
  for the top), setup and hold at every input and a clock-to-output arc at every output of the
  ``bc_*``, ``sel_*``, ``rec_*`` and ``res_*`` ports. Clock tree latency of ``sch_top_slow``:
  rise 224.4 to 503.8 ps.
- The top's slow view against flat timing of both levels at SS (ps; ``make handoff``'s own
  comparison, no derate unless named):

  .. list-table::
     :header-rows: 1

     * - port, figure
       - view
       - flat
       - flat, 5% derate
       - verdict
     * - ``rec_data`` setup, hold
       - -163.3, 280.7
       - -163.3, 280.7
       - -129.5, 308.7
       - PASS
     * - ``rec_valid`` setup, hold
       - -143.4, 300.8
       - -143.4, 300.8
       - -121.3, 330.6
       - PASS
     * - ``res_ready`` setup, hold
       - -47.1, 293.2
       - -47.1, 293.2
       - -9.5, 321.8
       - PASS
     * - ``rec_ready`` latest, earliest out
       - 862.9, 859.0
       - 854.4, 597.0
       - 897.1, 567.2
       - PASS, NOTE
     * - ``res_valid`` latest, earliest out
       - 868.4, 847.5
       - 858.5, 630.5
       - 901.5, 599.0
       - PASS, NOTE
     * - ``res_data`` latest, earliest out
       - 876.4, 833.5
       - 866.5, 518.8
       - 909.9, 492.9
       - PASS, NOTE

  The NOTE rows are the view's single output arc, taken from the latest path: the earliest
  clock to output is 217.0 to 314.7 ps earlier in flat timing than in the view.
- Power of the whole block at TT on the bench's activity (mW), each total equal to
  ``make check-power``'s with the fakeram views:

  .. list-table::
     :header-rows: 1

     * - run
       - top's cells
       - tiles
       - SRAMs (estimate)
       - total (estimate)
       - total with the fakeram views
     * - idle
       - 2.079
       - 0.417
       - 8.0
       - 10.496
       - 12.692
     * - partial
       - 2.374
       - 5.066
       - 8.0
       - 15.441
       - 17.641
     * - sustained
       - 3.221
       - 18.475
       - 8.0
       - 29.696
       - 31.892

Clock arrivals over both levels (``make check-flat-timing``, func at SS with the 5% late derate,
build/checks/flat_timing/func_SS.log): the tiles' ``clk_core`` pins at 271.6 ps (``u_tile6``)
to 289.4 ps (``u_tile1``), their registers at 464.1 to 534.4 ps, the top's registers at 460.9
to 553.1 ps. Each tile's figures equal those of runs/make_signoff_10.rst.

What failed or was not checked
------------------------------

Nothing failed: make exited 0, every own check passed, ``make handoff`` printed HANDOFF PASS,
and both levels passed sign-off and the release bars. What ran otherwise than planned, and what
the run does not check:

- The release bars ran beside make signoff, as described above, not through ``make release``
  after it.
- The top's flow log has 21 times the line ``couldn't open "": no such file or directory`` from
  flow/sch_top/geometry.tcl. OpenROAD-flow-scripts' scripts/variables.mk expands every make
  variable when it writes a stage's variables, and so calls the function ``GEOMETRY`` of
  flow/sch_top/config.mk without its outline argument. The stages take ``DIE_AREA`` and
  ``CORE_AREA`` from the calls with the argument, and the outline read back from the LEF and GDS
  is the planned one. The message is not yet silenced.
- The earliest clock to output of ``rec_ready`` and ``res_*`` is not modelled by the top's
  Liberty views (NOTE rows above); hold at their receivers rests on the port budgets of
  doc/integration.rst.
- The notes of the sign-off runs stand: equivalence compared with ``scan_en`` at 0 only; in the
  tile's RTL comparison 5 of 11,493 compare points rest on 20,000 random cycles; the DRC deck
  ran on 36 of the tile's 54 windows and 147 of the top's 735, and markers of the rules that
  stock blocks break too are not judged; the power leaves glitches out; the SRAMs' power, drop
  and timing rest on typical-only views and are estimates; the drop is static.
- The five mutant survivors stay, as listed in doc/design_review.rst, row 11.
- ``make closure-paths`` is not part of make signoff and did not run on this build; the worst
  paths in runs/make_signoff_10.rst come from a build with the same sign-off figures.

make signoff with the top's clock tree changes: both levels signed off, every own check passes
===========================================================================================

``make signoff`` ran in a clean checkout of commit 818417a with an empty build folder, from
07:45 to 13:32 (5 h 47 min) on fifteen cores. At 10:41, while the tile was in detailed routing,
the checkout was brought to commit 5c99555, which changes only flow/sch_top/clock_trunk.tcl
(a second buffer beside a lone far register; runs/top_route_8.rst). The top's flow began after
that, so the tile stage ran on 818417a and the top stage on 5c99555; the tile's inputs are the
same in both commits. make exited 0.

Runs: tile-route-8 (the tile stage, fifteen threads) and top-route-9 (the top stage, eight
threads, on tile-route-8's views).

- Tile: the router's markers after each pass matched tile-route-7's (9,025 after the first).
  ``signoff run signoff/sch_tile.toml -j 7 --record``: **SIGNOFF PASS sch_tile: 27 passed**.
  Setup +13.9 ps, hold +8.8 ps, clock latency 216.9 ps, skew 51.0 ps, clock slew 45.0 ps, IR
  drop 0.31%, 3.38 mW, 68.5% of the core, 16,909 logic cells.
- Top: 136 and 4 pads on early leaves; hold repair 1,459 buffers after the tree and 203 after
  global routing (no overflow); the router converged in seven passes (4,607, 431, 235, 10, 2, 2,
  0 markers) in 1 h 3 min. ``signoff run signoff/sch_top.toml -j 15 --record``: **SIGNOFF PASS
  sch_top: 29 passed**. Setup +42.9 ps, hold +11.3 ps (FF), clock latency 457.7 ps, skew over
  the top's registers 89.8 ps, port skew 41.6 ps, worst register clock slew 43.2 ps at TT
  (top-route-8: 64.1 ps), IR drop 0.98%, 48.4 mW (SRAMs from typical views: estimate), cell
  area 2,185.0 um2, 9,910 logic cells.

Own checks (make -k, all run)::

   FOUR-STATE PASS
   CLOCK GATING PASS limit 90%   (sch_tile 96.4%, sch_top 95.4%, chip 96.4%)
   VT SHARE PASS limit 25% SLVT  (sch_top 0.7%, chip 0.6%)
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

   ratio                   value    limit  verdict
   idle / sustained       11.49%      15%     PASS
   partial / sustained    34.30%      35%     PASS
   POWER RATIOS PASS

Skew met with 7.8 ps to spare (top-route-8: 86.2 ps, top-route-7: 101.6 ps). The partial ratio
has 0.7 points to spare. Sizes: 16,909 logic cells a tile and 9,910 at the top, 145,182 over
both levels and 172,095 placed cells with taps and buffers, against the plan's about 24,000,
12,000 and 204,000 (NUM_USERS is at its largest legal value, 32; runs/trial_place.rst).

No new layout picture was drawn for this run; the pictures in runs/ are of tile-route-7 and
top-route-7.

Runs
====

Each row is one flow run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 33 ps setup uncertainty, in ps. Hold is the worst hold slack at the fast
corner before hold repair unless the stage is past clock tree synthesis. Area is standard-cell area
without taps and fill. The pictures are drawn by scripts/layout_boxes.tcl and
scripts/layout_picture.py (tiles outlined, SRAMs orange, clock gates red and drawn enlarged, the
SerDes notch hatched).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial-place
     - sch_tile
     - detailed placement
     - 0 (worst path +56)
     - 0
     - -7.5 (5 endpoints, SI pins)
     - not routed
     - not routed
     - 2,988
     - trial_place.rst
   * - trial-place
     - sch_top
     - detailed placement
     - 0 (worst path +47)
     - 0
     - -1.4 (SRAM ``wd_in``)
     - not routed
     - not routed
     - 44,860 including the tiles' abstracts
     - trial_place.rst

   * - tile-route-1
     - sch_tile
     - detailed routing, stopped in its second pass
     - 0 after the tree (placement parasitics)
     - 0
     - +15.6 at SS after repair
     - 0 (global route)
     - 10,125 router markers when stopped
     - about 3,000
     - tile_route_1.rst

   * - tile-route-2
     - sch_tile
     - detailed routing, stopped in its first pass
     - -3.7 after the tree (placement parasitics)
     - -3.7
     - not measured
     - 0 (global route)
     - 4,792 router markers at 60% of the first pass
     - 3,103
     - tile_route_2.rst

   * - tile-route-3
     - sch_tile
     - detailed routing, stopped in its second pass
     - 0 after the tree (placement parasitics)
     - 0
     - met after repair (2,702 hold buffers)
     - 0 (global route)
     - 7,527 router markers after the first pass
     - about 3,100 at 50% starting utilization
     - tile_route_3.rst

   * - tile-route-4
     - sch_tile
     - detailed routing, stopped in its first pass to free cores
     - 0 after the tree (placement parasitics)
     - 0
     - met after repair (337 hold buffers)
     - 0 (global route)
     - not reached
     - 50% starting utilization
     - tile_route_3.rst

   * - tile-route-5
     - sch_tile
     - GDS and sign-off (SIGNOFF OPEN: electrical pending)
     - +15.8 at sign-off
     - 0
     - +5.8 at FF, sign-off
     - 0 (global route)
     - 0 (router and the kit's deck)
     - 3,230 (68.4% of the core)
     - tile_route_5.rst

   * - top-route-1
     - sch_top
     - detailed routing, stopped by DRT-0206 after the first pass
     - 0 after the tree (placement parasitics, worst +3.5)
     - 0
     - +6.7 at FF after repair (1,081 hold buffers)
     - 0 (global route)
     - 40 unreached ``rec_*`` pins
     - 44,633 including the tiles' abstracts
     - top_route_1.rst

   * - top-route-2
     - sch_top
     - GDS; timing sign-off only (hold -2.7 ps at 4 endpoints, clock slew on one bus branch)
     - as top-route-1
     - 0
     - as top-route-1
     - 0 (global route)
     - 0 router markers after five passes
     - as top-route-1
     - top_route_1.rst

   * - tile-route-5 ECO
     - sch_tile
     - ECO (``make tile-eco``), GDS and sign-off: **SIGNOFF PASS**
     - +15.6 at sign-off
     - 0
     - +4.7 at FF, sign-off
     - not rerun
     - 0 (router after seven passes, the kit's deck)
     - 3,230 (68.4% of the core)
     - tile_route_5.rst

   * - top-route-3
     - sch_top
     - GDS and sign-off (SIGNOFF FAIL: grid, ir, drc, electrical, equiv, rtl, crossings)
     - setup met at sign-off
     - 0
     - met at sign-off (2,192 + 202 hold buffers)
     - 0 (global route)
     - 0 router markers after four passes; grid vias failed the kit's deck
     - not recorded
     - top_route_3.rst

   * - top-route-4
     - sch_top
     - GDS and sign-off (SIGNOFF FAIL: ir only; levels, drc, lvs pass)
     - +76.4 at sign-off; +57.4 flat over both levels
     - 0
     - +6.6 at sign-off; +5.3 flat (FF)
     - 0 (global route)
     - 0 (router after five passes, the kit's deck)
     - 66.2% of the top's core
     - top_route_4.rst
   * - top-route-5
     - sch_top
     - GDS and sign-off (SIGNOFF PASS, 29 checks)
     - +44.6 at sign-off and flat over both levels
     - 0
     - +11.2 at sign-off; +5.4 flat (FF)
     - 0 (global route)
     - 0 (router after seven passes, the kit's deck)
     - 66.2% of the top's core
     - top_route_5.rst

   * - top-route-6
     - sch_top
     - GDS and sign-off (SIGNOFF PASS, 30 checks, not recorded), on tile-route-5's ECO views
     - +40.3 at sign-off and flat over both levels
     - 0
     - +8.6 at sign-off; +5.3 flat (FF)
     - 0 (global route)
     - 0 (router after six passes, the kit's deck)
     - placement of top-route-5
     - top_route_6.rst

   * - tile-route-6
     - sch_tile
     - GDS and sign-off (SIGNOFF PASS, 26 checks), the tile stage of make signoff from a clean checkout
     - +13.9 at sign-off
     - 0
     - +8.8 at sign-off (FF)
     - 0 (global route)
     - 0 (router after nine passes, the kit's deck)
     - 68.5%
     - tile_route_6.rst

   * - tile-route-7
     - sch_tile
     - GDS and sign-off (SIGNOFF PASS, 27 checks), the tile stage of make signoff from a clean checkout of c11246c, fifteen threads
     - +13.9 at sign-off
     - 0
     - +8.8 at sign-off (FF)
     - 0 (global route)
     - 0 (router after nine passes, the kit's deck)
     - 68.5%
     - make_signoff_7.rst

   * - top-route-7
     - sch_top
     - GDS and sign-off (SIGNOFF PASS, 29 checks), the top stage of the same make signoff, on tile-route-7's views
     - +43.5 at sign-off; +43.5 flat over both levels
     - 0
     - +3.0 at sign-off; +1.8 flat (FF)
     - 0 (global route)
     - 0 (router after seven passes, the kit's deck)
     - 2,201.8 own cells
     - make_signoff_7.rst

   * - top-route-8
     - sch_top
     - GDS and sign-off (SIGNOFF FAIL: clock slew 64.1 ps at TT on one register, limit 60), top-route-7 again from the clock tree at commit 818417a
     - +55.3 at sign-off; +40.4 flat over both levels
     - 0
     - +11.2 at sign-off; +8.8 flat (FF)
     - 0 (global route)
     - 0 (router after seven passes, the kit's deck)
     - 2,179.0 own cells
     - top_route_8.rst

   * - tile-route-8
     - sch_tile
     - GDS and sign-off (SIGNOFF PASS, 27 checks), the tile stage of make signoff from a clean checkout of 818417a, fifteen threads
     - +13.9 at sign-off
     - 0
     - +8.8 at sign-off (FF)
     - 0 (global route)
     - 0 (router, the kit's deck)
     - 68.5%
     - make_signoff_9.rst

   * - top-route-9
     - sch_top
     - GDS and sign-off (SIGNOFF PASS, 29 checks), the top stage of the same make signoff at 5c99555; all own checks pass
     - +42.9 at sign-off; +42.9 flat over both levels
     - 0
     - +11.3 at sign-off; +8.8 flat (FF)
     - 0 (global route)
     - 0 (router after seven passes, the kit's deck)
     - 2,185.0 own cells
     - make_signoff_9.rst
   * - tile-route-9
     - sch_tile
     - GDS and sign-off (SIGNOFF PASS, 27 checks, outline goal met at 5,085 um2), the tile stage of the closing make signoff from a clean checkout of 6130438, fifteen threads
     - +13.9 at sign-off
     - 0
     - +8.8 at sign-off (FF)
     - 0 (global route)
     - 0 (router after nine passes, the kit's deck)
     - 68.5%
     - make_signoff_10.rst
   * - top-route-10
     - sch_top
     - GDS and sign-off (SIGNOFF PASS, 29 checks, outline goal met at 69,301 um2), the top stage of the same run; all own checks pass
     - +42.9 at sign-off; +42.9 flat over both levels
     - 0
     - +11.3 at sign-off; +8.8 flat (FF)
     - 0 (global route)
     - 0 (router after seven passes, the kit's deck)
     - 2,185.0 own cells
     - make_signoff_10.rst
   * - tile-drt-base
     - sch_tile
     - detailed routing pass 0 again from tile-route-8's global route, three threads
     - +3.7 at global route
     - 0
     - as tile-route-8
     - 0 (global route)
     - 9,025 after pass 0, as tile-route-8
     - as tile-route-8
     - tile_drt_study.rst
   * - tile-drt-ndr
     - sch_tile
     - global route and detailed routing passes 0 and 1 from tile-route-8's clock tree, clock rules at single spacing on M2 to M4, four threads
     - +9.1 at global route
     - 0
     - not timed after routing
     - 0 (global route)
     - 7,372 after pass 0, 1,424 after pass 1 (tile-route-8: 9,025 and 2,009)
     - as tile-route-8
     - tile_drt_study.rst
   * - tile-route-10
     - sch_tile
     - GDS and sign-off (SIGNOFF PASS, 27 checks; release bars SIGNOFF PASS, 28 checks), the tile stage of release 1.0: make signoff from a clean checkout of 0a43db0, fifteen threads
     - +13.9 at sign-off
     - 0
     - +8.8 at sign-off (FF)
     - 0 (global route)
     - 0 (router after nine passes, the kit's deck)
     - 68.5%
     - release_1_0.rst
   * - top-route-11
     - sch_top
     - GDS and sign-off (SIGNOFF PASS, 29 checks; release bars SIGNOFF PASS, 30 checks), the top stage of release 1.0; all own checks pass, hand-off views written and read back
     - +42.9 at sign-off; +42.9 flat over both levels
     - 0
     - +11.3 at sign-off; +8.8 flat (FF)
     - 0 (global route)
     - 0 (router after seven passes, the kit's deck)
     - 2,185.0 own cells
     - release_1_0.rst
   * - tile-route-11
     - sch_tile
     - GDS and sign-off (SIGNOFF PASS, 27 checks), the tile rebuilt from tile-route-10's unchanged inputs at 2bd6c3a, fifteen threads; router markers and recorded figures equal tile-route-10's
     - +13.9 at sign-off
     - 0
     - +8.8 at sign-off (FF)
     - 0 (global route)
     - 0 (router after nine passes, the kit's deck)
     - 68.5%
     - top_route_12.rst
   * - top-route-12
     - sch_top
     - GDS and sign-off (SIGNOFF FAIL, 28 passed; clocks failed: six clock pins of one leaf up to 65.6 ps at TT, limit 60), on the outline whose notch takes at least the SerDes's share (die 343.602 x 201.960 um) and with the SRAMs' setup and hold checks derated by 10%
     - +39.4 at sign-off (+0.6 after repair at global route)
     - 0
     - +10.0 at sign-off
     - 0 (global route)
     - 0 (router after seven passes, the kit's deck)
     - 2,181.3 own cells
     - top_route_12.rst
   * - top-route-13
     - sch_top
     - GDS and sign-off (SIGNOFF PASS, 29 checks; release bars SIGNOFF PASS, 30 checks): top-route-12's global route, the clock-pin slew ECO ahead of detailed routing (two leaves split), commit cf90b5f; all own checks pass, hand-off views written and read back; the tile signed off again on its merged GDS (SIGNOFF PASS, 27 checks; release bars SIGNOFF PASS, 28 checks)
     - +39.3 at sign-off; +39.3 flat over both levels
     - 0
     - +9.6 at sign-off; +6.6 flat (FF)
     - 0 (global route)
     - 0 (router after eight passes, the kit's deck)
     - 2,181.9 own cells
     - top_route_13.rst

RTL freeze is declared at commit 1c89e2d, after the group enables and kept reset registers of
the top. Every run from tile-route-5 and top-route-1 on uses that RTL.

Pictures: sch_tile_place.png and sch_top_place.png (run trial-place), sch_tile_place_2.png (run
tile-route-2), sch_tile_grt_5.png (run tile-route-5 after global routing), sch_top_cts_2.png (run
top-route-2 after the clock tree, with the tile gates at the tiles' clock pins), sch_top_cts_3.png
(run top-route-3 after the clock tree, trunk in green), sch_top_final_4.png (run top-route-4
routed), sch_top_final_5.png (run top-route-5 routed), sch_tile_final_7.png and sch_top_final_7.png
(runs tile-route-7 and top-route-7 routed), and sch_tile_final_10.png and sch_top_final_10.png
(runs tile-route-9 and top-route-10 routed, the closing run), and sch_tile_release_1_0.png and
sch_top_release_1_0.png (runs tile-route-10 and top-route-11 routed, release 1.0), and
sch_top_final_12.png (run top-route-12 routed, on the corrected outline), and
sch_top_final_13.png (run top-route-13 routed and signed off).

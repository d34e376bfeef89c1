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

Pictures: sch_tile_place.png and sch_top_place.png (run trial-place), sch_tile_place_2.png (run
tile-route-2).

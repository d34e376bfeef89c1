Tile routing with spread placement (stopped)
============================================

Run tile-route-2 repeated tile-route-1 from the floorplan with the placement density target
lowered (``PLACE_DENSITY_LB_ADDON`` 0.10 instead of 0.20) and two sites of padding in global
placement, on eight threads. The derated M2 and M3 of flow/common/global_route.tcl did not take
effect in this run, because the flow reads that file at the floorplan stage, which was reused.
We stopped the run in the detailed router's first pass, to free the cores for a CI check.

The placement is now even (sch_tile_place_2.png, against sch_tile_place.png of run trial-place),
but the router's first pass found only somewhat fewer markers at the same point:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1
     - tile-route-2
   * - utilization after placement and repair
     - 63%
     - 65%
   * - setup after the tree (SS, placement parasitics)
     - WNS 0
     - WNS -3.7 ps
   * - global route overflow
     - 0
     - 0
   * - router markers at 60% of the first pass
     - 5,710
     - 4,792

So clustering was only part of the cause. The rest is the pin density that the 58% starting
utilization gives once the scan swap has added five points and repair two more. The next run will
read the router's marker report per pass (``-drc_report_iter_step``), swap the flops to their scan
twins before the floorplan so that the 58% already counts them, and rebuild the floorplan so that
the M2 and M3 derates apply.

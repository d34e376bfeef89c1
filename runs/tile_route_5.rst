Tile at 58% with scan order by clock gate
=========================================

Run tile-route-5 is the tile with the committed flow: 58% starting utilization of the
synthesized area, scan twins swapped in after the floorplan (65%), one site of padding in
detailed placement, the tree built with the M5 wire model, the clock pin at the middle of the
north edge, and the scan chains ordered by clock gate within each stripe. It ran on seven
threads from the synthesized netlist of run trial-place (the tile's RTL is unchanged). Run
tile-route-4 was the same at 50% and was stopped in its first routing pass.

Clock tree and repair
---------------------

Hold repair after the tree inserted 350 buffers for 200 endpoints (run tile-route-3: 2,702 for
2,387), and 22 more after global routing. Setup held at both stages. Over the 3,817 flop clock
pins, at SS with the late derate and placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-3
     - tile-route-5
   * - earliest flop (ps)
     - 245.3
     - 211.0
   * - median (ps)
     - 258.2
     - 239.6
   * - latest flop (ps)
     - 279.2
     - 258.0
   * - hold buffers after the tree
     - 2,702
     - 350

The longest insertion, 258 ps with the derate (246 ps without), is still over the 230 ps planned
inside a tile. The tile's slow view gives 232 ps as its clock tree path.

Utilization and global routing
------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - area (um2)
     - utilization
   * - floorplan, synthesized netlist (core 4,752 um2)
     - 2,770
     - 58%
   * - after the scan swap
     - 3,103
     - 65%
   * - after global routing and its repair
     - 3,252
     - 68%

Global routing had no overflow. Usage of the adjusted resources was M2 66%, M3 60%, M4 51%, M5 28%
and M6 27%, with 0.50 and 0.40 of M2 and M3 held back. Setup WNS was 0 (worst path +16.1 ps).

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - minutes
   * - 0
     - 9,239
     - 37
   * - 1
     - 2,150
     - 56
   * - 2
     - 1,767
     - 53

The markers fall with every pass, but each of the first three passes took close to an hour on
seven threads, which is what keeps the tile from GDS within a working session. The first pass
ended with these markers:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    180      0    168      0     15      0
   EOL                  0    342      0     85      0    128      0     19      0      1
   Metal Spacing      176    175      0    677      0    426      0    157      0     19
   Recheck              7   1145      0    815      0    354      0     80      0      6
   Short                0    520     27    220     14    296     25     88      1     14
   eolKeepOut           0   2064      0    312      0    581      0     99      0      3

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
   * - 3
     - 43
     - 35
   * - 4 to 7
     - 7, 5, 3, 3
     - 20
   * - 8
     - 0
     - 1

The first three passes took close to an hour each on seven threads, so detailed routing took
3 hours 40 minutes in all. Antenna checks found no violation. The first pass ended with these
markers:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    180      0    168      0     15      0
   EOL                  0    342      0     85      0    128      0     19      0      1
   Metal Spacing      176    175      0    677      0    426      0    157      0     19
   Recheck              7   1145      0    815      0    354      0     80      0      6
   Short                0    520     27    220     14    296     25     88      1     14
   eolKeepOut           0   2064      0    312      0    581      0     99      0      3

Sign-off
--------

``signoff run signoff/sch_tile.toml`` on the routed tile, with views written from ``6_final``
one corner per session, ended SIGNOFF FAIL with 25 checks passed and three failed:

- ``structure``: seven constant outputs (``sel_data`` bits 4:0, 30 and 31) and eight unread
  inputs (``bc_data`` bits 57:53 and 63:61), which the interface defines that way. They are now
  listed under ``[[allow]]`` with their reasons.
- ``electrical``: ``scan_out[0]`` to ``scan_out[2]`` are driven straight by the last flop of their
  chain. The chains are stitched after the flow has buffered its ports, so the stitch has to add
  the output buffer. It stood in signoff/pending until the ECO below closed it.
- ``record``: runs/signoff.csv had no row yet. The second run wrote it (``--record``).

The second run, with the ``[[allow]]`` entries and the pending row, ended SIGNOFF OPEN with 26
checks passed and ``electrical`` open (runs/sch_tile_signoff.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +15.8 ps
   * - hold slack, worst (func FF)
     - +5.8 ps
   * - clock latency, skew, port skew (SS)
     - 215.5 ps, 49.1 ps, 19.4 ps
   * - clock slew
     - 37.1 ps
   * - static IR drop (limit 0.4%)
     - 0.28% (1.93 mV)
   * - power of the ``workload`` run
     - 3.38 mW (clock 1.57 mW)
   * - DRC (the kit's deck), LVS
     - 0 violations, pass
   * - cells, cell area, utilization
     - 19,676 placed, 3,230 um2, 68.4%

The tile's internal latency of 215.5 ps is within the 230 ps planned.

ECO: output buffers on the scan outputs
---------------------------------------

The open item of the sign-off above was closed by an ECO on the routed database rather than a
new run of the tile, since the stitch change moves every cell from global placement on.
``make tile-eco`` (flow/sch_tile/eco_port_buffers.tcl) reads ``6_final`` of the base variant,
puts a BUFx2 between each of ``scan_out[0]`` to ``scan_out[2]`` and the last flop of its chain,
next to the port, legalizes only those three cells (the others locked), routes the changed nets
incrementally, places the fillers again and writes ``6_1_fill`` of the variant ``eco``; the
flow's final report and GDS stages then run on it, and the views are written from it one corner
per session (``make tile-abstract``).

The router took the whole block again from the guides. Its first run stopped after 50 minutes,
in its third pass, on a pin without an access point (DRT-1231) on a net the ECO had not touched
(``u_pair_eval/u_mult_i1/u_csa_3/g_bit[13].u_fa/_2_``). The second run also reroutes that
cell's nets and converged in seven passes (819, 758, 758, 17, 2, 2 and 0 markers), in 2 hours 5
minutes on eight threads beside the top's run; antenna check clean. The buffers stand at
(9.45, 55.89), (6.43, 56.70) and (4.64, 56.43) um, by the ports on the north edge. The LEF
abstract is unchanged from the base variant's.

``signoff run signoff/sch_tile.toml`` on the ECO's layout: **SIGNOFF PASS**, 28 checks passed,
``electrical`` now 13 of 13 (runs/sch_tile_signoff.txt, runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-5 with the ECO
   * - setup slack, func SS
     - +15.6 ps
   * - hold slack, worst (func FF)
     - +4.7 ps
   * - clock latency, skew, port skew (SS)
     - 216.0 ps, 50.5 ps, 20.5 ps
   * - clock slew
     - 37.0 ps
   * - static IR drop (limit 0.4%)
     - 0.28% (1.93 mV)
   * - power of the ``workload`` run
     - 3.38 mW (clock 1.57 mW)
   * - DRC (the kit's deck), LVS
     - 0 violations, pass
   * - cells, cell area, utilization
     - 19,679 placed, 3,230 um2, 68.4%

A later full run of the tile can buffer the outputs in the stitch itself and drop this stage.

Top with its own tile clock trunk
=================================

Run top-route-3 took the top from synthesis on the views that run tile-route-5 wrote from its
routed database (``6_final``, one corner per session), with the clock changes below (commit
70395ba). It ran on seven threads. ``make top-finish`` was called with ``TILE_RESULTS`` set to
the tile's base results, which is also what flow/sch_top/config.mk names.

Why the clock changed
---------------------

Sign-off of run top-route-2 and its tree on placement parasitics (runs/top_route_1.rst) showed
three faults: the tile pins came 326 to 382 ps after ``clk_core`` and the top's registers 563 to
697 ps, against 595 ps of insertion delay over both levels; the top's registers spread over
134 ps, against 100 ps of skew over both levels; and 39 registers of the third bus branch had up
to 209 ps of clock slew at TT after routing (limit 60 ps).

``make top-cts-experiment`` (flow/sch_top/cts_experiment.tcl, scripts/clock_arrivals.py) builds a
tree on the placed top with the flow's clock hooks and no repair, and sums up the clock arrival
at every register pin at SS on placement parasitics. The tiles' registers are counted as the tile
pin's arrival plus the 162 to 223 ps of the tile view's clock tree paths. On top-route-2's placed
database, all figures estimates:

.. list-table::
   :header-rows: 1

   * - tree
     - top's registers (ps)
     - tile pins (ps)
     - both levels (ps)
     - worst register clock slew (ps)
   * - stock builder, stock hooks (commit ffcac10)
     - 526 to 687
     - 337 to 389
     - 500 to 687 (187)
     - 162
   * - the same with ``-balance_levels``, ``-sink_clustering_max_diameter 30``,
       ``-sink_clustering_size 8`` or ``10``
     - identical to the stock tree
     -
     -
     -
   * - ``-macro_clustering_max_diameter 40 -macro_clustering_size 2``
     - 515 to 684
     - 356 to 390
     - 515 to 684
     - 162
   * - ``-no_insertion_delay``
     - 256 to 546
     - 346 to 400
     - 256 to 632
     - 118
   * - ``repair_clock_nets -max_wire_length 40`` after the tree
     - 523 to 657
     - 382 to 413
     - 523 to 657
     - 43
   * - tile gates taken off the tree, no trunk
     - 394 to 509
     - (unbuffered)
     -
     - 162
   * - tile trunk, clock port still at y = 135 um
     - 449 to 564
     - 326 to 341
     - 449 to 573 (124)
     - 152
   * - trunk, long leaves split
     - 449 to 579
     - 326 to 341
     - 449 to 579 (131)
     - 41
   * - trunk, long leaves split, early leaves padded
     - 496 to 579
     - 326 to 341
     - 489 to 579 (91)
     - 41

The builder put the tile gates on its macro tree with the top's other clock gates and padded the
paths to the tiles to that tree's latency, and then padded the top's registers to the tiles. With
the gates off ``clk_core`` the top's own tree came 180 ps earlier. Its option changes either did
nothing or made the spread wider. The clock changes of the flow are therefore:

- The eight tile gates leave ``clk_core`` before the tree (flow/sch_top/cts_pre.tcl) and get a
  trunk of six BUFx24 from the clock port: along the main channel, with a branch up the channel
  between columns A and B to the second channel (flow/sch_top/clock_trunk.tcl). Each gate is an
  ICGx4 now (the ICGx1 gave 119 ps of slew at the tile pin). Buffers in front of each gate bring
  every tile pin to the arrival at which the tiles' registers centre on the top's (the median of
  the top's registers less the mean of the tile view's clock tree paths); where the trunk is
  slower, the top's tree is delayed at its root.
- ``clk_core`` is placed on the west edge at the middle of the main channel
  (flow/sch_top/pins.tcl), where the trunk starts; at y = 135 um the trunk took two pads of the
  top's tree.
- Leaves whose registers see more than 45 ps of clock slew are split into clusters of at most
  30 um, each with a buffer at its centre.
- Every leaf whose earliest register is more than 85 ps ahead of the latest register of either
  level gets pads in front of its buffer.
- Each SRAM clock gets a buffer of its own from the net that drives its nearest leaf, instead of
  loading that leaf (two SRAMs had put 178 ps of slew on one).
- The top's hold margin in the flow is 20 ps (top-route-2 missed by up to 2.7 ps at 10 ps).

Clock tree of top-route-3
-------------------------

The trunk needed no pad in front of the top's tree: the tile pins came at 125 to 281 ps before
balancing and 288 to 299 ps after it, against a target of 288 ps. Fourteen long leaves were
split and 76 pads put in front of early leaves. Hold repair after the tree inserted 2,192 buffers
(top-route-1: 1,081) with the 20 ps margin, and 202 more after global routing. On the flow's
wire model (M5 for clock nets) and placement parasitics after the repair, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - value (ps)
   * - the top's registers
     - 437 to 515
   * - tile pins
     - 289 to 303
   * - SRAM clock pins
     - 441 to 458
   * - registers of both levels (tiles as pin plus 162 to 223 ps)
     - 437 to 527, spread 90
   * - worst register clock slew
     - 41
   * - setup and hold, worst
     - +3.7 and +18.8

With the 5% late derate the latest register is at about 553 ps, within 595 ps. These are
estimates; flat timing on the routed levels (``make check-flat-timing``) measures them.

Global routing had no overflow (M2 21%, M3 18%, M4 21% of the adjusted resources).

Routing and sign-off of top-route-3
-----------------------------------

Detailed routing converged in four passes (4,232, 377, 150 and 0 markers), 1 hour 17 minutes on
seven threads, with no antenna violation; fill, the final report and the GDS merge followed.
``signoff run signoff/sch_top.toml`` on it (tile views and GDS of run tile-route-5 before its
ECO): SIGNOFF FAIL, 21 checks passed. Setup and hold passed in every mode and corner, clock slew
and the clock checks passed (the bus branch's 209 ps are gone), LVS passed. Failed:

- ``grid`` and ``ir``: the six trunk buffers' supply pins were on no net. They are created and
  marked do-not-touch by the tree hook, and global_connect skips such cells. The hook now joins
  them itself, and the final report joins any left (flow/sch_top/final_report_pre.tcl).
- ``electrical``: seven pins over the 320 ps slew limit at SS, worst 432 ps at the input buffer
  of a tile's scan input now driven by the top's last scan flop, and 418 ps on a
  ``u_rec_ingress`` table register's output; the flow's repair on estimated parasitics had left
  them. The flow now repairs slew to 70% of the limit (``SLEW_MARGIN = 30``).
- ``drc``: the grid's via stacks (305 M6.W.2, 146 M7.W.2, 96 V7.M7.EN.1 and 22,260 V8.S.1-2
  markers in the 147 windows the deck ran on). The pads between M5 and M8 and between M6 and M9
  took the whole 1.6 um strap crossing, past the 640 nm maximum width of M6 and M7, and the tile
  stacks' V8 cuts stood at 78 nm pitch against 97 nm. The arrays now keep to four by four cuts
  and the tile stacks to 0.114 um pitch (flow/sch_top/pdn.tcl).
- ``equiv`` and ``rtl``: the scan inputs of ``u_tile0`` and ``u_tile4`` differ from the RTL,
  since the top's chains are stitched in front of the tiles'. They are now held in the
  functional comparison under ``[[inserted]]``; ``--only equiv`` then passed on this layout.
- ``crossings``: 48 tile result bits (4:0 and 30) that the tile drives constant have no clock in
  its view. They are now listed as static crossings; ``--only crossings`` then passed.
- ``record``: no row yet (the final run writes it). ``levels`` was open because the tile was.

Run top-route-4 repeats the top from synthesis with these fixes and the tile's ECO views.

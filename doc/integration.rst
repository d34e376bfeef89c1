Elderberry-SCH integration notes
================================

Elderberry-SCH is one hard macro, ``sch_top``, placed beside the fronthaul SerDes. Its outline
is an L. The SerDes sits in a notch that takes the upper-right 40% of the macro's width and 35%
of its height. Records come in on the notch's horizontal inner edge, results leave on the south
edge, and clock, reset and scan enter on the west edge. The ports and their protocol are given in
"Elderberry-SCH interface", and the floorplan is derived in "Elderberry-SCH specification".

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - first cut (um)
     - routed, run top-route-13 (um)
   * - macro, width x height
     - 351 x 204
     - 343.602 x 201.960
   * - notch for the SerDes, upper right
     - 140 x 71
     - 137.484 x 70.740 (40.013% x 35.027%)
   * - notch's horizontal inner edge, from the south edge
     - 133
     - 131.220
   * - notch's vertical inner edge, from the west edge
     - 211
     - 206.118

The routed outline is the one in the LEF abstract. The notch is the floorplan's placement
blockage, and no cell, wire or strap of the macro lies in it. Its lower-left corner lies on the
site and row grid, rounded down, so the notch is at least the SerDes's 40% x 35% share
(137.441 x 70.686 um) and a SerDes of exactly that share does not overlap the L. The floorplan
check and the read-back of ``sch_top.lef`` both require at least that share.

Pins
----

Signal pins of ``sch_top`` are 24 nm wide, on M4 at the west edge and on M5 elsewhere. The record
pins reach 1.08 um into the macro from the notch's horizontal edge. Positions are the pins'
places along their edge in run top-route-13, as the read-back of ``sch_top.lef`` gives them.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``rec_data[63:0]``, ``rec_ready``, ``rec_valid``
     - the notch's horizontal inner edge (y = 131.220)
     - M5
     - x 207.1 to 242.7
   * - ``res_data[31:0]``, ``res_valid``, ``res_ready``
     - south
     - M5
     - x 215.2 to 233.3
   * - ``clk_core``
     - west
     - M4
     - y 65.6
   * - ``rst_n``, ``test_mode``
     - west
     - M4
     - y 36.6, 36.5
   * - ``scan_in[7:0]``
     - west
     - M4
     - y 59.2 to 59.9
   * - ``scan_out[7:0]``
     - west
     - M4
     - y 71.4 to 142.2
   * - ``scan_en``
     - west
     - M4
     - y 159.2
   * - ``VDD``, ``VSS``
     - the M8 and M9 straps over the L
     - M8, M9
     - 1.6 um straps at a 5.4 um pitch for each rail

The tile is 86.795 x 58.586 um (run tile-route-11). Every signal pin of ``sch_tile`` is on its
north edge on M5, with ``clk_core`` at x = 43.4 um, and its supply pins are its eleven M6 straps
for each rail.

Clock
-----

The macro has one clock, ``clk_core``, at 900 MHz (1.111 ns) in ``func`` and 100 MHz in
``shift``. The insertion delay from the ``clk_core`` pin to any register is at most 595 ps at SS
with the 5% late derate, to match the neighbouring blocks. The clock plan allows 530 ps before derating
(557 ps derated). Skew over all registers in the macro is at most 100 ps. The Liberty views give
the clock latency as clock tree path arcs on ``clk_core``. In ``sch_top_slow.lib`` the rising
edge reaches the earliest clock sink after 216.5 ps and the latest after 498.6 ps, without
derate. Flat timing of both levels at SS with the late derate (``make check-flat-timing`` on
runs tile-route-11 and top-route-13) gives:

- insertion delay from the ``clk_core`` pin to the latest register: 547.2 ps, against the
  neighbouring blocks' 595 ps;
- skew over all registers of both levels: 92.4 ps, against 100 ps (earliest register 454.8 ps,
  in ``u_tile7``; latest 547.2 ps, a top register);
- arrival at the tiles' ``clk_core`` pins: 262.4 ps (``u_tile7``) to 281.5 ps (``u_tile2``),
  and at the tiles' registers 454.8 to 526.9 ps.

Port budgets
~~~~~~~~~~~~

The outside delays below are counted from the mean clock arrival at the macro's registers, not
from the ``clk_core`` pin. A neighbour that meets them must see its clock at its own registers
at about the same time, which is why the insertion delays are matched. The minimum delay is 0,
so a signal may change right at the clock edge. What remains inside the macro allows for the
33 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside delay, max
     - outside delay, min
     - left inside the macro
   * - ``rec_data``, ``rec_valid``
     - in
     - 445 ps
     - 0
     - 633 ps
   * - ``rec_ready``
     - out
     - 445 ps
     - 0
     - 633 ps
   * - ``res_ready``
     - in
     - 555 ps
     - 0
     - 523 ps
   * - ``res_data``, ``res_valid``
     - out
     - 555 ps
     - 0
     - 523 ps

Reset
-----

``rst_n`` is active low. Its assertion is asynchronous and acts at once, and its release is
synchronized inside the macro, so it may come straight from the chip's reset. It must stay low
for at least 8 cycles of ``clk_core`` with the clock running. ``rec_ready`` and ``res_valid``
fall in the cycle in which ``rst_n`` falls. The release sequence is given in the interface.

Scan
----

The macro has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted at 100 MHz
with ``scan_en`` at 1. Every clock gate is transparent while ``scan_en`` is 1. With
``test_mode`` at 1 the internal reset follows ``rst_n`` without the synchronizer, so the chains
can be reset from the pin. In functional use ``scan_en`` and ``test_mode`` must be tied or
driven to 0.

The chains of ``sch_top`` run through the top's own registers and the tiles' chains, 33,049
flops in all (``make check-scan-shift-top`` on run top-route-13, which shifts a pattern through
each chain of the routed netlist):

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - length (flops)
     - output
   * - ``sch_top``
     - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 7
     - 4,130 on chains 0, 1, 2, 4, 5 and 6, 4,134 on chain 3, 4,135 on chain 7
     - chain 7 inverted, the others true
   * - ``sch_tile``
     - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 3
     - 954 on chains 0 to 2, 955 on chain 3 (run tile-route-11, ``make check-scan-shift``)
     - chain 3 inverted, the others true

At 100 MHz the longest chain shifts in 41.35 us. The kit's scan flops have an inverting output
only, so each flop inverts the data it shifts: a chain of odd length gives its input back
inverted at ``scan_out``, and a test program must allow for it.

Power
-----

The macro has one supply rail pair, VDD and VSS. The tiles use M1 to M6, the macro routes signals
up to M7, and M8 and M9 carry its power straps. No chip routing over the macro is planned.

Each rail is fed through bumps on a 50 um grid. In the macro's drop analysis each bump is modelled
as feed points on the M9 straps under its 16 um pad. The static drop limit of 2% per rail
(0.4% in the tiles and 1.6% at the top) holds for that feed only, so a different bump map needs a
new drop run. The M8 and M9 straps are 1.6 um wide at a 5.4 um pitch for each rail over the whole
macro, sized for the hub strip, where the SRAMs make the power density highest (about
1.5 W/mm2, estimate).

Sign-off's drop analysis of the top feeds each rail at the bumps that lie on the macro: 22
bumps for ``VDD`` and 15 for ``VSS`` (the ``VSS`` grid is offset by half a pitch in both
directions; bumps whose pad would reach into the notch or off the die are left out). Each bump
is nine feed points, three along the pad on each of the three M9 straps under it: 198 points for
``VDD`` and 135 for ``VSS``. ``make top-sources`` writes them from the top's floorplan into
signoff/sch_top.sources.toml. The tile's analysis feeds it at its M6 supply pins.

.. list-table:: Static drop, worst rail of each level (sign-off of runs tile-route-11 and top-route-13)
   :header-rows: 1

   * - level
     - drop
     - share of the 2%
     - run
   * - ``sch_top``, bumps to the tiles' M6 pins and the top's cells
     - 0.98%
     - 1.6%
     - top-route-13
   * - ``sch_tile``, M6 pins to its cells
     - 0.31%
     - 0.4%
     - tile-route-11
   * - a tile's cell, both levels added
     - 1.29%
     - 2%
     -

Of the 2% for each rail, 0.71% remains after both levels. It is the margin that the chip keeps
for a bump map or supply that differs from the one modelled, and it holds only for the bump map
above: a different one needs a new drop run. The drop of the chip's own grid and package ahead
of the bumps is outside the macro's 2%. The SRAM power in the analysis is an estimate (below).

The SRAM power below is estimated, because the kit's memory models are typical only.

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - power each (estimate)
   * - fakeram_256x64, record banks
     - 2
     - 2.5 mW
   * - fakeram7_256x32, result banks
     - 2
     - 1.5 mW

The kit ships these memories as abstracts with no layout, so the macro's GDS holds them as empty
cells.

Hand-off views
--------------

Both levels are handed off as hard macros. ``make handoff`` writes their views into
build/handoff/ from the routed databases and the sign-off outputs of one build, and
``make signoff`` runs it as its last step. It needs nothing but that build, the flow's platform
files and the installed tools. Each view is written in a tool run of its own, at most three at a
time, and read back once in the tool that consumes it. The results go to build/handoff/readback.txt,
and a read-back that fails or finds a view missing fails the target. On runs tile-route-11 and
top-route-13 it took 713 s on three threads, beside the top's release bars.
``make handoff-bad`` shows the read-back failing on a LEF without the pin ``rec_valid``, on a LEF
whose notch is under the SerDes's share, and on a truncated Liberty file
(tests/cases/handoff_bad/).

.. list-table::
   :header-rows: 1

   * - file in build/handoff/LEVEL/
     - content
     - corners or modes
   * - LEVEL.gds
     - full layout, the SRAMs as empty cells
     -
   * - LEVEL.lef
     - abstract: outline, pins, obstructions, supply pins
     -
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - timing model from the routed netlist and its extracted parasitics
     - SS, TT, FF
   * - LEVEL.v, LEVEL.pg.v
     - routed netlist with scan stitched, without and with supply pins
     -
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - extracted parasitics, as the sign-off uses them
     - SS, TT, FF
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - clock, port budgets and case analysis
     - ``func``, ``shift``
   * - sch_top_power_idle.txt, sch_top_power_partial.txt, sch_top_power_sustained.txt
     - power of the whole block by level and group
     - TT

Abstracts and the notch
~~~~~~~~~~~~~~~~~~~~~~~

A LEF macro's size is a rectangle, so ``sch_top.lef`` gives the bounding box as its size and the
L as two rectangles on the OVERLAP layer. M1 to M7, the layers the top routes on, are obstructed
by the same two rectangles, so no routing layer is obstructed in the notch and the SerDes macro
can be placed there. M8 and M9 hold nothing but the supply straps, and these are the ``VDD`` and
``VSS`` pins (135 and 133 shapes), so they carry no obstruction.

Note that the kit's technology LEF has its OVERLAP layer commented out. A reader on the stock
technology LEF drops the OVERLAP rectangles, and the L then shows only through the routing
obstructions. The read-back uses a run-time copy of the technology LEF with the layer restored.

``sch_tile.lef`` is the abstract that the top was placed with. Its signal pins are on M5, its
supply pins on M6, and M1 to M6 are obstructed over the tile, so the top routes over it on M7.

The top's GDS already holds the tile's layout, eight placements of the same cell as in
``sch_tile.gds``. The kit's fakeram memories have no layout, so they stay as empty cells and
their abstracts stand for them. Nothing is drawn in the notch, but two markers of the flow's
stream cover it: the die area box on layer 235/0 spans the whole bounding box, and the notch's
placement blockage is a box on layer 31/0. Both should be dropped before the SerDes is merged
in.

Timing views
~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` with one corner loaded, because with
several corners the fast view gets the slow clock-to-output and hides hold at the next level.
The views read the sign-off's parasitics of their corner, and the top's take the tile's view of
the same corner. They are written from the project's constraints with ``scan_en`` left free, so
the shift paths are modelled too, and with no driving cell on ``clk_core``, which
``write_timing_model`` would otherwise add to every arc. The model carries no OCV derate, since
``write_timing_model`` sets the SDC's derates aside. Integration applies its own.

The tile's views have no arcs at the unconnected inputs ``bc_data[57:53]`` and
``bc_data[63:61]`` or at the tied outputs ``sel_data[4:0]`` and ``sel_data[31:30]``.

The read-back compares ``sch_top_slow.lib`` with flat timing of both levels at SS from the hand-off's
netlists and parasitics. Both are timed from the ``clk_core`` edge with the clock propagated,
every port at 0, no uncertainty, and the SDC's input drivers and output load. A negative setup
means that data may arrive after the clock edge at the pin, because of the clock's insertion
delay. Figures are in ps from runs tile-route-11 and top-route-13 (build/handoff/readback.txt).

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - view
     - flat
     - flat with 5% derate
   * - ``rec_data``
     - setup, hold
     - -203.1, 302.2
     - -203.1, 302.2
     - -168.9, 329.9
   * - ``rec_valid``
     - setup, hold
     - -108.6, 285.7
     - -108.6, 285.7
     - -86.5, 316.3
   * - ``res_ready``
     - setup, hold
     - -54.8, 309.3
     - -54.8, 309.3
     - -19.0, 336.6
   * - ``rec_ready``
     - clock to output, latest and earliest
     - 812.7, 807.3
     - 803.8, 670.1
     - 844.0, 636.6
   * - ``res_valid``
     - clock to output, latest and earliest
     - 818.4, 802.3
     - 808.5, 627.9
     - 848.9, 596.5
   * - ``res_data``
     - clock to output, latest and earliest
     - 829.8, 790.8
     - 819.9, 504.8
     - 860.9, 479.5

Setup and hold at the inputs agree to 0.1 ps. The latest clock to output of the view is 8.9 to
9.9 ps later than flat, on the safe side. The view has a single arc for each output, taken from
the latest path, so it gives the earliest clock to output up to 286 ps too late. Hold at a
receiver of ``rec_ready`` or ``res_*`` must therefore not be taken from the view. The port
budgets above hold instead: sign-off times the macro's outputs against a minimum outside delay
of 0 from the mean clock arrival at its registers.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

The netlists are written from the routed databases. Cells without signal pins (taps, fill and
decaps) are left out of both, as in the sign-off's netlists, and are in the GDS only. The
netlist with supply pins links on the kit's LEFs with every cell's supply pins on ``VDD`` and
``VSS``.

The SPEF files are the sign-off's extraction. The kit's extraction rules have a single corner,
so the three files of a level are the same. The tile's SPEF is read once for each of the eight
tile instances, and every loaded net of both levels is annotated.

Constraints
~~~~~~~~~~~

The SDC files are those of constraints/LEVEL/, resolved for the routed macro. The following
was changed or dropped.

- The clock is propagated without condition, since the tree is built.
- The flow's setting that leaves ``scan_en`` free (``SDC_FLOW``) is dropped with its input
  delays on ``scan_en``. In ``func``, ``scan_en`` is held at 0.
- The abstract's exception for the clock port's driving cell (``SDC_ABSTRACT``) is dropped, so
  ``clk_core`` keeps its driving cell.
- The port budgets count from the clock arrival at one register, the one nearest the mean of the
  level's registers at SS. The sign-off finds it with a script of its own, and the hand-off SDC
  names it instead (``u_rec_ingress/presence[88]$_SDFFCE_PP0P_/CLK`` at the top and
  ``u_regfile/entry[199]$_DFFE_PP_/CLK`` in the tile in runs tile-route-11 and top-route-13).

Read on the hand-off netlist and SPEF at SS, each SDC gives the slack of the project's
constraints (top ``func``: setup 39.3 ps, hold 39.6 ps, tile ``func``: 13.9 ps and 31.5 ps).

Power of the block
~~~~~~~~~~~~~~~~~~

The three reports cover the top with its eight tiles at TT (0.70 V, 25 C) on the hand-off's
netlists and TT parasitics. The activity is that of the top bench's ``idle``, ``partial`` and
``sustained`` runs from ``make check-power``, 1,800 cycles from cycle 913. Each report splits
the standard cells by level and by group. The figures below are in mW from runs tile-route-11
and top-route-13.

.. list-table::
   :header-rows: 1

   * - run
     - top's own cells
     - tiles
     - clock, registers, combinational
     - SRAMs (estimate)
     - total (estimate)
   * - ``idle``
     - 1.965
     - 0.417
     - 2.007, 0.265, 0.110
     - 8.0
     - 10.382
   * - ``partial``
     - 2.261
     - 5.068
     - 4.111, 1.395, 1.823
     - 8.0
     - 15.329
   * - ``sustained``
     - 3.112
     - 18.477
     - 10.145, 4.545, 6.899
     - 8.0
     - 29.589

The SRAMs are taken at 2.5 mW for each fakeram_256x64 and 1.5 mW for each fakeram7_256x32,
the estimates of "Elderberry-SCH specification", section "Power grid and IR drop". The kit's
fakeram views give 2.55 mW for each of the four in every run, since their power follows the
clock alone. Each report lists both.

Estimates
~~~~~~~~~

The kit's SRAM models are typical only, so these figures are estimates:

- the SRAMs' power in the power reports and in the sign-off's drop analysis, and the power
  density of the hub strip,
- timing inside the macro through the SRAMs: the SDC derates the SRAMs' clock-to-output arcs
  by 10% (0.90 early, 1.10 late) and their 50 ps setup and hold checks by 10% (to 55 ps),
- the bank read and drain rows of the specification's cycle budget.

No path from or to a port of ``sch_top`` runs through an SRAM, which is checked when the views
are written and stated in the header of each ``sch_top`` Liberty file. The Liberty arcs
therefore rest on the kit's cell views alone.

Tile detailed routing time: cause and a candidate change (runs tile-drt-base and tile-drt-ndr)
==============================================================================================

The tile's detailed routing takes 3 h 12 min on fifteen threads (20.6 CPU hours) in make signoff,
most of the whole run. We read the router's logs and marker reports of tile-route-8 and its routed
DEF, and routed the tile again from tile-route-8's clock tree database in a build folder of its
own, on four threads beside a running make signoff. Marker counts of a pass do not depend on the
thread count (pass 0 from the same global route gave exactly tile-route-8's 9,025 markers on
three threads), so they compare one for one. Wall times carry noise from the run beside them.

Per pass in tile-route-8:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after
     - elapsed
     - CPU
   * - 0
     - 9,025
     - 20 min
     - 2 h 28
   * - 1
     - 2,009
     - 37 min
     - 4 h 31
   * - 2
     - 1,749
     - 29 min
     - 3 h 50
   * - 3
     - 66
     - 25 min
     - 2 h 41
   * - 4 to 7
     - 17, 9, 9, 10
     - 80 min
     - partly on one thread
   * - 8
     - 0
     - 1 min
     -

What the data shows:

- The router's base cost at this size is most of passes 0 to 3 and is not the tile's own. The top
  (19,020 components) also took 2 h 05 CPU in pass 0, and its pass 1 took longer than pass 0 as
  the tile's did. The tile's excess lies in pass 2 (3 h 50 CPU against the top's 1 h 06).
- The clock tree's non-default rule doubles the spacing of 252 clock nets on every layer. 36 of
  them, the root nets of the register file's clock gates, span up to 30 x 19 um of the dense
  middle of the tile. Four of the nine markers left after pass 5 were on such nets, against
  signal wires or the grid.
- M2 pin access at 68.5% utilization (15 pins per um2) gives the largest groups of pass-0
  markers (about 2,000 M2 end-of-line keep-outs and 2,100 markers to be checked again), with or
  without the rule. tile-route-3 at 50% starting utilization had as many, and M2 is almost all
  stubs under 0.3 um, so neither spreading nor the global router's M2 derate reaches them. The
  outline is fixed.
- The grid's M2 to M5 via stacks are the next source. After pass 1 of the variant below, 164 of
  its 168 M3 spacing markers were signal wires against the stacks' M3 pads, and 26% of all
  markers lay within 0.25 um of a strap column, which covers 13% of the area. A narrower stack
  changes the IR drop and was not tried.
- Not supported by the data: the north-edge pins (``beams[255]`` is a two-pin net 3 um inside
  the core, not an edge pin), pin access (no warnings, no pin without an access point) and
  global-route overflow (none).

The candidate change (variant ``ndr``) sets the spacing of every clock rule on M2, M3 and M4
back to the layer's own in a PRE_GLOBAL_ROUTE_TCL hook of the tile. The trunks on M5 and M6 keep
double spacing, and placement and tree stay as built.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-drt-base
     - tile-drt-ndr
   * - global-route overflow
     - 0
     - 0
   * - usage M2 / M3 / M4 / M5 / M6
     - 65.5 / 60.1 / 51.0 / 28.5 / 27.9%
     - 65.6 / 60.6 / 50.9 / 28.4 / 24.5%
   * - global-route wirelength
     - 189,264 um
     - 190,205 um
   * - setup slack at global route
     - +3.7 ps
     - +9.1 ps
   * - markers after pass 0
     - 9,025
     - 7,372 (M4 spacing -74%, M3 spacing -41%, V4 cut spacing -64%)
   * - pass 0 CPU
     - 3 h 23 (three threads), 2 h 28 (fifteen)
     - 2 h 09 (four threads)
   * - markers after pass 1
     - 2,009
     - 1,424
   * - pass 1
     - 37 min on fifteen threads, 4 h 31 CPU
     - 57 min on four threads, 3 h 36 CPU

The variant was stopped after pass 1, so its total routing time, its last passes, its timing
after extraction and its sign-off were not measured. The flow stays as it is: the closing run
(runs/make_signoff_10.rst) routes the tile as before. The change joins make signoff only after
one whole tile run with sign-off shows shorter routing at no cost in slack.

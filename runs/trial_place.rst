Trial netlist and placement at 1.111 ns
=======================================

Run trial-place took the full RTL at ``NUM_USERS`` = 32 through synthesis, floorplan, scan swap,
global placement with the flow's failure checks, scan stitching and detailed placement at both
levels (``make tile-place``, ``make tile-abstract ABSTRACT_SOURCE=3_place``, ``make top-place``,
six threads). The top was placed against the abstract of the placed tile.

Size and the choice of NUM_USERS
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - sch_tile
     - sch_top (own logic)
   * - Yosys cells after clock gating
     - 19,047
     - 13,811
   * - placed cells, taps and fill left out
     - 17,570
     - 13,551
   * - flops, clock gates
     - 3,817, 121 (3,681 flops behind gates)
     - 2,507, 50
   * - Vt mix of placed cells
     - LVT 52.6%, RVT 47.4%, SLVT 0
     - LVT 36.7%, RVT 63.3%, SLVT 0

The whole block places 8 x 17,570 + 13,551 = 154,111 cells, below the 204k of the plan, because
the inferred clock gates remove the enable multiplexers that the first estimate counted. The tile
stays under 24k cells even at the largest legal size, so ``NUM_USERS`` stays at 32, the value that
comes nearest. Nothing was added to reach a size.

Floorplan
---------

The tile core is 4,752 um2 at 58.3% starting utilization, 1.507:1, and the die 86.795 x 58.586 um.
Scan swap added about five points, to 63% after placement. The top die is 343.602 x 201.690 um with
the SerDes notch at 137.43 x 70.47 um (40% by 35%), tiles in columns A, B and C, channels of at
most 12 um, and the hub strip with the record banks under the notch and the result banks above
the south edge. Utilization of the top's core, tiles included, is 66%.

Timing after placement
----------------------

Both levels met setup at the slow corner with ideal clocks and placement parasitics.

::

   sch_tile  tns max 0.00  wns max 0.00
   u_ctrl/sel_count[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1054.01  821.58  232.42 (MET)
   sch_top   tns max 0.00  wns max 0.00
   u_collector/pulls_left[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1043.82  996.60   47.22 (MET)

The tile's worst register path runs from the selection register through the population count
into ``sel_count`` (15 levels). Its evaluator stages keep about 290 ps. The tile's tightest
endpoint overall is ``scan_en`` into the SE pins, +56 ps, because the flow leaves ``scan_en`` free
with the functional budget so that its net is buffered. The top's worst path runs from the record
bank state through the broadcaster's start condition and the tile clock control into the
collector's pull counter, +47 ps, which leaves little for clock skew once the tree is built.

Hold was not repaired before the clock tree: five tile endpoints on scan inputs miss by up to
7.5 ps and the SRAM write data by 1.4 ps. These go to the clock tree stage.

Early sign-off
--------------

``signoff run signoff/sch_tile.toml --early`` on the placed tile and ``signoff run
signoff/sch_top.toml --early`` on the top's netlist gave SIGNOFF PARTIAL with lock, placement,
sdc, constrained and exceptions passing. The top's early run notes that the tile had no Liberty
given, so paths into the tiles were not judged there.

Own checks on the placed build
------------------------------

``make check-own`` on the databases of this run gave:

::

   sch_tile   flops   3817  gated   3681  share  96.4%
   sch_top    flops   2507  gated   1138  share  45.4%
   chip       flops  33043  gated  30586  share  92.6%  (sch_top own 2507 + 8 x sch_tile 3817)
   CLOCK GATING PASS limit 90%

No SLVT cell at either level (tile 18,391 cells, 54.7% LVT; top 13,582 cells, 36.8% LVT). The
four-state run saw no unknown control output after an 8-cycle reset. The scan shift runs moved a
pattern through the four tile chains (954, 954, 954 and 955 flops, the last inverted) and through
the eight chains of the whole block (33,041 flops, Verilator, 11 s after a 7-minute build).

Two findings for the RTL, both fixed in the RTL since (commit 1c89e2d):

- The top's own flops are gated at 45.4%. Synthesis gives no clock gate to a flop that has both a
  synchronous reset and an enable, which leaves 1,045 flops of ``u_rec_ingress`` (presence bitmaps
  and configuration copies), 222 of ``u_collector`` and 33 of ``u_broadcaster`` ungated. The block
  as a whole meets its 90%. A synthesis trial that unmapped the synchronous resets ahead of
  ``clockgate`` (``dffunmap -srst-only``) still gated 1,138 flops, so the reset is not the cause:
  most of these flops have an enable of their own, one bit of the presence bitmap per address,
  which no gate of four or more flops can share. The fix belongs in the RTL, with enables by group.
- Synthesis merged the eight per-tile reset distribution registers and the top's own into one flop,
  ``tile_rst_n[0]``, because they have the same input. The specification places one register near
  each tile, so the registers need to be kept apart.

With enables by group in ``rec_ingress``, ``collector``, ``broadcaster`` and ``res_drain``, the
synthesized top has 2,400 of its 2,515 flops behind a gate (95.4%, 96.4% over the block). A keep
attribute holds the eight tile reset registers apart. The port traces of all twelve top bench
runs are the same cycle for cycle as before the change.

What was not run
----------------

Clock tree, routing, GDS and the full sign-off of either level.

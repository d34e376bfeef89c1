Runs tile-route-11 and top-route-12: the top on its corrected outline and SRAM check derate
===========================================================================================

Commit 2bd6c3a changes the top's outline and constraints (flow/sch_top/geometry.tcl,
flow/sch_top/notch_share.tcl, constraints/sch_top/func.sdc and shift.sdc). The tile's inputs
are unchanged. This machine held no build, so the tile was built again first. The commands are
those of ``make signoff``, run one by one in the working checkout at 2bd6c3a with an empty
build folder, on this machine's fifteen cores (Xeon at 2.0 GHz; the release 1.0 run's machine
routed the tile in 1 h 21 min, this one in 3 h 14 min).

Outline
-------

The notch's lower-left corner is rounded down onto the site and row grid, and the die grows by
one row above row 3 so that tile 5 stays below the core's inner edge:

.. list-table::
   :header-rows: 1

   * - item (um)
     - release 1.0 (top-route-11)
     - top-route-12
     - share of the die, top-route-12
   * - die, width x height
     - 343.602 x 201.690 (69,301.1 um2)
     - 343.602 x 201.960 (69,393.9 um2)
     -
   * - notch, width x height
     - 137.430 x 70.470
     - 137.484 x 70.740
     - 40.013% x 35.027% (at least 137.441 x 70.686 needed)
   * - notch's lower-left corner
     - (206.172, 131.220)
     - (206.118, 131.220)
     -
   * - core's horizontal inner edge, tile 5's top edge
     - 130.140, 130.136
     - 130.140, 130.136
     -

``make check-floorplan-top`` on top-route-12's placed database: 10 rows, 0 failed, among them
``PASS notch 137.484 x 70.740 um from (206.118, 131.220), 40.013% x 35.027% of 343.602 x
201.960 um, at least the SerDes share of 40% x 35%``. ``make top-sources`` on its floorplan
wrote signoff/sch_top.sources.toml unchanged (22 VDD bumps with 198 feed points, 15 VSS bumps
with 135), since the M9 straps and the bumps under them did not move.

The rule fails on release 1.0's outline (``tclsh flow/sch_top/notch_share.tcl 343.602 201.690
206.172 131.220``, a step of .ci/run)::

   FAIL notch 137.430 x 70.470 um from (206.172, 131.220), 39.997% x 34.940% of 343.602 x 201.690 um, under the SerDes share of 40% x 35% (137.441 x 70.591 um)

tile-route-11
-------------

``make tile NUM_CORES=15 CPUS=0-14``, 13:59 to 17:29 (3 h 30 min). Global route without
overflow, then the router's markers 9,025, 2,009, 1,749, 66, 17, 9, 9, 10 and 0 after its nine
passes, as in tile-route-10, in 3 h 14 min. ``taskset -c 8-14 signoff run
signoff/sch_tile.toml -j 7 --record``, 17:29 to 17:43: **SIGNOFF PASS sch_tile: 27 passed**,
setup +13.9 ps, hold +8.8 ps (FF), 3.38 mW, die 5,085 um2; runs/signoff.csv unchanged, so
every recorded figure equals tile-route-10's.

top-route-12
------------

``make top`` (eight threads on cores 0 to 7), 17:29 to 19:39 (2 h 10 min), on tile-route-11's
views; make exited 0 with the GDS written.

- Clock tree: the tiles' trunk of 45 cells with 3 pads, tile clock pins at 285.8 to 295.2 ps
  (placement estimate), 87 pads on early leaves. Hold repair inserted 2,375 buffers after the
  tree and 196 after global routing. In the database after the tree, 203 buffers named
  ``hold*`` form chains that end at an SRAM input (of 232 inputs, 59 have none, 148 one, 20 two
  and 5 three).
- Global route: no overflow on any layer (M2 20.7%, M3 17.7%, M4 20.5% used). The flow's
  repair after it ended at a worst setup slack of +0.6 ps at ``u_rec_bank0/u_ram/addr_in[7]``,
  an SRAM setup check that is now 55 ps, on global-route parasitics.
- Detailed routing, 17:44 to 19:36 (1 h 52 min): markers 4,108, 436, 216, 7, 4, 4 and 0
  after its seven passes. Then fill, the final report and the GDS merge. The flow's final
  report gives no slack (SKIP_REPORT_METRICS), so the routed timing is known only from the
  sign-off.

Sign-off of top-route-12
------------------------

``taskset -c 0-14 signoff run signoff/sch_top.toml -j 15 --record``, 19:52 to 20:16 (2026-12-25),
on the build above::

   SIGNOFF FAIL sch_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The one failure::

   FAIL  clocks       8 of 10 items passed, 144 s
           fail slew/func/TT: 65.631 ps (at most 60), u_rec_ingress/table_q[97]$_SDFFCE_PN0P_/CLK; 6 of 2515 pins over
           fail slew/shift/TT: 65.631 ps (at most 60), u_rec_ingress/table_q[97]$_SDFFCE_PN0P_/CLK; 6 of 2515 pins over

The six pins (``table_q`` 97, 99, 105, 107, 109 and 111 of ``u_rec_ingress``) are the far sinks
of one leaf, ``clknet_2_0_0_u_rec_ingress/_07041_``: a BUFx24 at (226.5, 66.7) um drives twelve
flops spread from x = 206.4 to 238.7 um. Every other check passed, DRC, LVS, IR drop and the
outline goals among them. Figures of that run (written to runs/signoff.csv by ``--record``, and
replaced there by top-route-13's): setup +39.4 ps, hold +10.0 ps, die 69,394 um2, core
68,220 um2, cell area 2,181.3 um2, 48.29 mW (SRAMs from typical views: estimate).

The SRAM check derate, read by ``scripts/sram_check_required.tcl`` on that sign-off's netlist
and parasitics (``CORNER=SS`` and ``CORNER=FF``), with the func constraints as written and with
their two ``-cell_check`` factors set back to 1.00:

.. list-table::
   :header-rows: 1

   * - corner, check
     - constraints
     - required at ``u_rec_bank0/u_ram/ce_in`` (ps)
     - slack there (ps)
     - worst SRAM input, slack (ps)
   * - SS, setup
     - func.sdc, check factor 1.10
     - 1,477.95
     - 60.04
     - ``u_rec_bank0/u_ram/addr_in[6]``, 55.42
   * - SS, setup
     - check factors 1.00
     - 1,482.95
     - 65.04
     - ``u_rec_bank0/u_ram/addr_in[6]``, 60.42
   * - FF, hold
     - func.sdc, check factor 1.10
     - 376.60
     - 32.08
     - ``u_rec_bank1/u_ram/addr_in[5]``, 14.15
   * - FF, hold
     - check factors 1.00
     - 371.60
     - 37.08
     - ``u_rec_bank1/u_ram/addr_in[5]``, 19.15

The required times include the SRAM's clock latency. The derate moves each by the 5 ps that it
adds to the 50 ps check. The mending of the clock pins is run top-route-13
(runs/top_route_13.rst).

The picture runs/sch_top_final_12.png shows top-route-12 routed (scripts/layout_boxes.tcl on
6_final.odb, then scripts/layout_picture.py): the L with the notch hatched, the tiles
outlined, the SRAMs orange, clock gates red, the tiles' clock trunk green.

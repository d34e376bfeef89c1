Run top-route-13: clock-pin slew ECO ahead of detailed routing, sign-off of the corrected outline
=================================================================================================

Sign-off of top-route-12 failed the clock-pin slew limit at six pins of one leaf
(runs/top_route_12.rst). Commit cf90b5f adds flow/sch_top/eco_clock_slew.tcl, sourced as
``PRE_DETAIL_ROUTE_TCL``. Everything up to global routing is top-route-12's (commit 2bd6c3a,
whose flow inputs up to that stage cf90b5f leaves unchanged). The tile is tile-route-11. The
commands ran in the working checkout at cf90b5f on this machine's fifteen cores, on
2026-12-25.

An ECO on the routed database, tried first
------------------------------------------

The first form of the ECO ran ahead of fill, on 5_2_route.odb: extraction, the same split of
the leaf, incremental global routing with the two changed nets' wires destroyed, then
``detailed_route``. The router did not route incrementally: it assigned tracks to all 116,554
wires of the top and counted 186,830 markers at 30% of its first pass, about 13 minutes into
the stage, with 11 GB in use. It was stopped, and the ECO moved ahead of detailed routing.

A ``make top`` started to run that ECO found the tile's GDS merge out of date by file date,
merged the tile's GDS and wrote its three timing views again from the same routed database, and
then began the top again from synthesis. It was stopped in the floorplan. The top's stages
from then on were run by name (below). The tile's sign-off had judged the GDS file before the
new merge, so the top's ``levels`` check later needed a new tile sign-off (below).

Flow
----

``make top-do-5_2_route top-do-5_3_fillcell top-do-5_route top-do-5_route.sdc top-do-finish
top-do-gds`` (eight threads on cores 0 to 7), 20:42 to 22:18, on top-route-12's 5_1_grt.odb:

- The ECO (flow log, FLW-0940 to 0945): 12 clock pins over 57.0 ps on global-route
  parasitics, worst 70.8 ps at ``u_rec_ingress/table_q[97]$_SDFFCE_PN0P_/CLK``. Two leaves
  were split: ``eco_clkbuf_05208`` (BUFx12f) takes seven sinks of
  ``clknet_2_0_0_u_rec_ingress/_07041_`` (the six that failed sign-off and ``table_q[108]``)
  and is placed at (210.978, 60.750) um; ``eco_clkbuf_15209`` takes five sinks of
  ``clknet_2_0_0_u_rec_ingress/_07071_`` (``table_q`` 609, 611, 617, 619 and 621) at
  (209.250, 61.560) um. After the incremental global route no pin is over 57 ps. The flow's
  worst setup stays at +0.6 ps and its worst hold goes from +20.0 to +16.5 ps (both on
  global-route parasitics, over the flow's two corners).
- Detailed routing, 1 h 32 min: markers 4,279, 397, 218, 6, 4, 3, 3 and 0 after its eight
  passes (top-route-12: 4,108, 436, 216, 7, 4, 4 and 0 after seven). Then fill, the final
  report and the GDS merge; make exited 0.

Sign-off
--------

``taskset -c 0-14 signoff run signoff/sch_top.toml -j 15 --record``, 22:21 to 22:46: every
check passed but ``levels``::

   FAIL  levels       0 of 1 items passed, 0 s
           fail sch_tile: no run of its own has judged this GDS; see 'signoff help levels'

and the power figure (21.26 mW) left out the eight tiles, whose power is taken from the tile's
own run. The clock-pin slew was 43.7 ps at most (limit 60 ps). ``taskset -c 8-14 signoff run
signoff/sch_tile.toml -j 7 --record`` on the tile's merged GDS, 22:47 to 22:58:
**SIGNOFF PASS sch_tile: 27 passed**, with every recorded figure equal to tile-route-11's. The
top's sign-off then ran again, 22:58 to 23:17::

   SIGNOFF PASS sch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of that run (report.json of the run; those marked in runs/signoff.csv by ``--record``):
setup +39.3 ps (SS), hold +9.6 ps, clock latency 459.1 ps, skew over the top's registers
87.3 ps, port skew 29.7 ps, clock-pin slew 43.7 ps at most (limit 60 ps), IR drop 0.98% (VDD,
at ``u_tile5``; VSS 0.95%), 48.29 mW (SRAMs from typical views: estimate), die 69,394 um2,
core 68,220 um2, cell area 2,181.9 um2, 66.1% of the core, 9,910 logic and 14,343 placed
cells. The check lines are in runs/sch_top_signoff_13.txt, the tile's in
runs/sch_tile_signoff_11.txt.

The tile's release bars, ``taskset -c 8-14 signoff run signoff/sch_tile.toml -j 7 --release
--out build/signoff/release/sch_tile``, ran 21:03 to 21:23 on the same tile GDS:
**SIGNOFF PASS sch_tile: 28 passed** (runs/sch_tile_release_11.txt). The top's release bars,
``taskset -c 8-14 signoff run signoff/sch_top.toml -j 7 --release --out
build/signoff/release/sch_top``, ran 23:22 to 23:58 beside the own checks below::

   SIGNOFF PASS sch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(runs/sch_top_release_13.txt).

Own checks
----------

A first ``make -k check-own check-scan-shift-top check-flat-timing check-power handoff
LEVEL_STAGE=6_final`` ran beside the tile's second sign-off, which emptied
build/signoff/sch_tile as it began, so ``check-power`` and the hand-off's tile copies found no
tile parasitics and failed. The same command ran again after the top's passing sign-off, 23:22
to 00:04, and every check passed (make exited 0)::

   FOUR-STATE PASS
   sch_tile   flops   3817  gated   3681  share  96.4%
   sch_top    flops   2515  gated   2400  share  95.4%
   chip       flops  33051  gated  31848  share  96.4%  (sch_top own 2515 + 8 x sch_tile 3817)
   CLOCK GATING PASS limit 90%
   sch_tile   cells   19716  SLVT    115   0.6%  LVT  10754  54.5%  RVT   8847  44.9%
   sch_top    cells   14343  SLVT    115   0.8%  LVT   5385  37.5%  RVT   8843  61.7%
   chip       cells  172071  SLVT   1035   0.6%  LVT  91417  53.1%  RVT  79619  46.3%  (sch_top own + 8 x sch_tile)
   VT SHARE PASS limit 25% SLVT
   SCAN SHIFT PASS 4 chains, 3817 flops
   SCAN SHIFT PASS 8 chains, 33049 flops
   mode      check           value ps  limit ps        note
   func  SS  setup               39.3       0.0  PASS  u_collector/pulls_left[3]$_SDFFE_PN0P_/D
   func  SS  hold                31.5       0.0  PASS  u_tile1/u_matrix/g_row[6].upper_q[1]$_DFFE_PP_/SI
   func  SS  insertion          547.2     595.0  PASS  u_tile_clock_ctl/enable[4]$_DFF_P_/CLK
   func  SS  skew                92.4     100.0  PASS  u_tile7/u_matrix/upper_shift[11]$_DFFE_PP_/CLK to u_tile_clock_ctl/enable[4]$_DFF_P_/CLK
   func  FF  hold                 6.6       0.0  PASS  u_res_drain/out_valid$_SDFFE_PN0P_/D
   shift SS  setup             4513.3       0.0  PASS  u_res_drain/out_word[2]$_DFFE_PP_/D
   shift SS  hold                31.5       0.0  PASS  u_tile1/u_matrix/g_row[6].upper_q[1]$_DFFE_PP_/SI
   shift FF  hold                 6.6       0.0  PASS  u_res_drain/out_valid$_SDFFE_PN0P_/D
   FLAT TIMING PASS
   run          total mW   macro mW   cells mW  annotated    sim s    sta s
   idle          12.5789    10.2006     2.3783    100.00%        5      255
   partial       17.5286    10.2008     7.3278    100.00%        8      240
   sustained     31.7854    10.2011    21.5843    100.00%       12      325
   ratio                   value    limit  verdict
   idle / sustained       11.02%      15%     PASS
   partial / sustained    33.95%      35%     PASS
   POWER RATIOS PASS
   make handoff took 713 s
   HANDOFF PASS

Among the hand-off read-back's rows (build/handoff/readback.txt)::

   sch_top.lef            size                       343.602 x 201.960 um                                       PASS
   sch_top.lef            notch                      notch 137.484 x 70.740 um from (206.118, 131.220), 40.013% x 35.027% of 343.602 x 201.960 um, at least the SerDes share of 40% x 35%; the layout's from (206.118, 131.220) PASS
   sch_top_func.sdc       slack at SS                setup 39.3 ps, hold 39.6 ps; project's SDC 39.3 ps, 39.6 ps PASS

``make handoff-bad`` then failed its release-1.0 outline case: the case's edits missed the LEF's
``SIZE 343.602 BY 201.96`` (written without the last zero), so the read-back failed on rows
other than the notch, without the expected message. With the SIZE line edited too
(tests/cases/handoff_bad/release_1_0_outline.sed), ``make handoff-bad`` passes: each read-back
fails on its bad input with its message, the outline case with::

   sch_top_release_1_0.lef notch                      notch 137.430 x 70.470 um from (206.172, 131.220), 39.997% x 34.940% of 343.602 x 201.690 um, under the SerDes share of 40% x 35% (137.441 x 70.591 um); the layout's from (206.118, 131.220) FAIL

SRAM check derate
-----------------

``CORNER=SS`` and ``CORNER=FF`` ``sta -no_splash -exit scripts/sram_check_required.tcl`` on the
passing sign-off's netlist and parasitics, with the func constraints as written and with their
two ``-cell_check`` factors set back to 1.00:

.. list-table::
   :header-rows: 1

   * - corner, check
     - constraints
     - required at ``u_rec_bank0/u_ram/ce_in`` (ps)
     - slack there (ps)
     - worst SRAM input, slack (ps)
   * - SS, setup
     - func.sdc, check factor 1.10
     - 1,479.41
     - 60.34
     - ``u_rec_bank0/u_ram/addr_in[7]``, 57.08
   * - SS, setup
     - check factors 1.00
     - 1,484.41
     - 65.34
     - ``u_rec_bank0/u_ram/addr_in[7]``, 62.08
   * - FF, hold
     - func.sdc, check factor 1.10
     - 378.36
     - 29.83
     - ``u_rec_bank1/u_ram/addr_in[5]``, 12.48
   * - FF, hold
     - check factors 1.00
     - 373.36
     - 34.83
     - ``u_rec_bank1/u_ram/addr_in[5]``, 17.48

The derate takes 5 ps from each SRAM input's setup and hold slack (the 50 ps checks become
55 ps), and every SRAM input meets it at sign-off. The figures rest on the kit's typical-only
SRAM views and are estimates.

The picture runs/sch_top_final_13.png shows top-route-13 routed (scripts/layout_boxes.tcl on
6_final.odb, then scripts/layout_picture.py).

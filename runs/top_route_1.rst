First clock tree and routing of the top (failed in detailed routing)
====================================================================

Run top-route-1 took the top with the group-enable RTL (commit 1c89e2d) from synthesis to
detailed routing on six threads, on the views that the tile's run tile-route-5 wrote from its
clock tree stage (``ABSTRACT_SOURCE = 4_cts``, one session per corner). The die is 343.6 x
201.7 um, the same as in run trial-place, because the tile is again 86.795 x 58.586 um.

Clock tree
----------

The eight tile gates were placed at the tiles' clock pins, which now sit at the middle of each
tile's north edge, and the four SRAM clock pins joined the register tree 17 to 37 um from their
drivers. The tree builder read the tile's insertion delay from its view (232 ps at SS) and
inserted 95 delay buffers on the register tree to match it. Hold repair inserted 1,081 buffers.
After the repair, at SS with placement parasitics and the late derate:

.. list-table::
   :header-rows: 1

   * - figure
     - value (ps)
   * - setup WNS, TNS
     - 0, 0 (worst +3.5 at ``u_rec_bank0`` ``ce_in``)
   * - hold, worst at FF
     - +6.7
   * - tile clock pins, earliest and latest
     - 326, 382
   * - top flops, earliest, median and latest
     - 563, 633, 697
   * - SRAM clock pins (``u_rec_bank0``, ``u_res_bank0``)
     - 679, 661

The tile registers are thus clocked at about 558 to 614 ps and the top's registers at 563 to
697 ps, so the insertion delay over both levels is about 697 ps against the limit of 595 ps, and
the top's own flops spread over 134 ps. These figures are estimates from placement parasitics;
the flat timing script has not run on a routed design yet. The trunk from the west edge to the
tile pins takes 326 to 382 ps against the 260 ps planned, and the delay chains that balance the
top's registers to the tiles add to the spread. A trunk of our own along the main channel is the
next step for the clock.

Routing
-------

Global routing had no overflow (M2 25%, M3 19%, M4 18% of the adjusted resources). The detailed
router ran its first pass for about 70 minutes and then stopped:

::

   Error: rec_data[63] 1 pin not visited #guides = 15
   ...
   [ERROR DRT-0206] checkConnectivity error.

Forty of the 66 ``rec_*`` pins were not reached. These pins are placed one by one on the notch's
horizontal edge, 0.4 um long on M5 and abutting the notch's routing obstruction, at positions that
were not on the M5 tracks. The pins now lie on the tracks and reach 1.08 um down from the edge
(flow/sch_top/pins.tcl); run top-route-2 repeats the run from pin placement.

Run top-route-2 repeated the run from pin placement with the pins on the tracks. Its first pass
ended with 4,165 markers and no connectivity error, and the second with 390. It was still in its
third pass when the session ended, so its figures stop there.

What was not run
----------------

Fill, GDS, the top's sign-off, flat timing, IR drop and power.

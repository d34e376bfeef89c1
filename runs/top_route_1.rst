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

Run top-route-2 repeated the run from pin placement with the pins on the tracks. Every pin was
reached, and detailed routing converged in five passes (4,165, 390, 164, 2 and 0 markers) in
1 hour 26 minutes on six threads. Fill, the final report and the GDS merge with the tile's GDS
followed (6_final.gds). A call of ``make top-finish`` after the tile's views had been rewritten
from the routed tile started the top again from synthesis, since the views are inputs of every
stage; it was stopped, and the finishing stages were run on their own (``do-finish``,
``do-gds``). The top therefore still stands on the views from the tile's clock tree stage and
must be rebuilt on the final views before its sign-off.

Timing sign-off of top-route-2
------------------------------

``signoff run signoff/sch_top.toml --only timing`` on the routed top, with the tile timed by its
views from the clock tree stage (runs/sch_top_timing_signoff.txt), passed setup in every mode and
corner and failed three checks:

- ``slack``: hold misses by at most 2.7 ps at four endpoints, ``u_tile5/sel_done`` to
  ``u_collector/held[5]`` at FF and ``scan_in[0]`` to ``u_rec_ingress/presence[170]`` at SS.
- ``clocks``: clock slew of up to 209 ps at TT (limit 60 ps) on 39 flops of the third bus branch
  (``gen_branch[2].u_bus_stage``), whose gated clock net the tree left without enough buffers.
- ``electrical``: two input pins of the same branch stage at 0.346 and 0.321 ns of slew (limit
  0.32 ns).

These are the first items for the top's next run, together with the final tile views.

What was not run
----------------

The top's sign-off, flat timing, IR drop and power on the routed top.

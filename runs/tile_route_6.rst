Tile of the first make signoff from a clean checkout: SIGNOFF PASS without the ECO
===================================================================================

Run tile-route-6 is the tile stage of ``make signoff`` started on an empty build from a clean
checkout of commit 7d507a3, on eight threads (the Makefile's pinned default). The scan stitch
now puts a BUFx2 by each scan output it takes over (flow/common/scan_stitch.tcl), so the ECO
that buffered three of them after routing in run tile-route-5 is gone. The RTL is unchanged.

Flow
----

Synthesis to GDS and the three views took 4 h 39 min (18:25 to 23:04). Hold repair inserted 389
buffers after the tree and 18 after global routing, which had no overflow (M2 65.5%, M3 60.1%,
M4 51.0%, M5 28.5%, M6 27.9% of the adjusted resources). Detailed routing took 4 h 22 min of it:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - markers after it
     - 9,025
     - 2,009
     - 1,749
     - 66
     - 17
     - 9
     - 9
     - 10
     - 0
   * - minutes
     - 29
     - 51
     - 49
     - 27
     - 24
     - 16
     - 9
     - 55
     - 1

Passes 4 to 6 ran on about one thread (processor time equal to elapsed time). The nine markers
left after pass 5 were M2 end-of-line keep-outs by ``beams[255]`` at the north edge, and M2 to
M4 spacing between clock nets and each other or the supply straps. Detailed routing is the
bottleneck of a whole run: with the top's flow (about 1 h 50 min) and both sign-off runs,
``make signoff`` takes more than seven hours on this machine.

Sign-off
--------

``signoff run signoff/sch_tile.toml -j 7 --record`` in that checkout, on cores the flow left
free, with its own ``--out`` (runs/sch_tile_signoff.txt, runs/signoff.csv): **SIGNOFF PASS**,
26 checks passed. ``lock`` was not applicable there, since that checkout lies outside the folder
that holds the specification's locked limits; ``signoff run signoff/sch_tile.toml --only lock``
in the project's own checkout passes.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-5 with its ECO
     - tile-route-6
   * - setup slack, func SS
     - +15.6 ps
     - +13.9 ps
   * - hold slack, worst (func FF)
     - +4.7 ps
     - +8.8 ps
   * - clock latency, skew, port skew (SS)
     - 216.0 ps, 50.5 ps, 20.5 ps
     - 216.9 ps, 51.0 ps, 15.7 ps
   * - clock slew (TT, limit 60 ps)
     - 37.0 ps
     - 45.0 ps
   * - static IR drop (limit 0.4%)
     - 0.28%
     - 0.31% VSS, 0.25% VDD
   * - power of the ``workload`` run
     - 3.38 mW
     - 3.38 mW (clock 1.56 mW)
   * - DRC, ``electrical`` (port buffers)
     - 0, 13 of 13
     - 0, 13 of 13
   * - cells placed, cell area, utilization
     - 19,679, 3,230 um2, 68.4%
     - 19,716, 3,235 um2, 68.5%

The top's stage of the same run (synthesis to GDS on the new tile's views, eight threads) ended
at 00:50, seven passes of detailed routing (4,556, 360, 185, 9, 1, 1 and 0 markers). make
signoff was then running the tile's sign-off of its own when it was stopped with the session;
the top's sign-off, flat timing and power ratios on the new tile have not been run, so this run
of make signoff is incomplete.

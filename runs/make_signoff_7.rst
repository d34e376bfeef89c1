make signoff from a clean checkout, both levels: tile-route-7 and top-route-7
============================================================================

``make signoff`` ran once from start to end on a clean checkout of commit c11246c, with an empty
build folder, on this machine's fifteen cores: the tile to GDS and its three views, the tile's
sign-off beside the top's flow, the top's sign-off, then our own checks. Its tile is run
tile-route-7 and its top run top-route-7. The RTL is the frozen one (commit 1c89e2d).

Commit c11246c changed one thing against the flow of tile-route-6: the tile stage of ``make
signoff`` runs on fifteen threads (pinned to cores 0 to 14), since nothing runs beside it. The
top's flow stays on eight threads and the tile's sign-off on the other seven.

Tile (tile-route-7)
-------------------

Synthesis to GDS and the three views took 3 h 0 min (01:21 to 04:21), of which detailed routing
2 h 35 min (4 h 22 min on eight threads in tile-route-6). The run is the same as tile-route-6
at every step that reports a count: 389 hold buffers after the tree and 18 after global routing,
no overflow (M2 65.5%, M3 60.1%, M4 51.0%), and the same router markers after each pass:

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
   * - minutes, fifteen threads
     - 12
     - 22
     - 22
     - 16
     - 24
     - 16
     - 10
     - 32
     - 1
   * - minutes, eight threads (tile-route-6)
     - 29
     - 51
     - 49
     - 27
     - 24
     - 16
     - 9
     - 55
     - 1

Passes 0 to 3 and 7 gained from the threads; passes 4 to 6 (the router's "guides tiles"
iterations) ran on about one thread either way. The router's report after pass 5
(5_route_drc.rpt-5.rpt) holds the same markers as in tile-route-6: three M2 end-of-line
keep-outs by ``beams[255]`` at the north edge, and M2 to M4 spacing between clock nets and
signal nets or the supply straps.

``signoff run signoff/sch_tile.toml -j 7 --record`` (make signoff's own call, on cores 8 to 14):
**SIGNOFF PASS**, 27 checks passed, ``lock`` among them (runs/sch_tile_signoff.txt). Setup
+13.9 ps (func SS), hold +8.8 ps (func FF), power 3.38 mW, 19,047 cells after synthesis, cell
area 3,234.5 um2 of a 4,752.1 um2 core: the figures of tile-route-6, unchanged in
runs/signoff.csv.

Picture: sch_tile_final_7.png (clock gates red, standard cells and fill blue).

Top (top-route-7)
-----------------

The top's flow on tile-route-7's views, eight threads (cores 0 to 7), took 1 h 51 min (04:21 to
06:12), of which detailed routing 1 h 30 min. The clock tree step split 13 long leaves and put
395 early-leaf pads in (round 0; the top's registers ended at 607.4 ps on placement parasitics,
the tiles' at 563.4 ps). The tile trunk has 43 cells, 3 pads in front of the top's tree, tile pins
at 277.1 to 295.0 ps. Hold repair inserted 1,501 buffers after the tree and 236 after global
routing, which had no overflow (M4 21.0% of the adjusted resources at most). The router
converged in seven passes (4,556, 360, 185, 9, 1, 1 and 0 markers; 24, 39, 16, 7, 1, 0 and 2
minutes).

``signoff run signoff/sch_top.toml -j 15 --record`` (make signoff's own call, all cores): **SIGNOFF
PASS**, 29 checks passed, ``levels``, DRC (147 of 735 windows as the configuration draws them),
LVS and IR drop among them (runs/sch_top_signoff.txt, runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-6 (tile-route-5 with ECO)
     - top-route-7
   * - setup slack, worst (func SS)
     - +40.3 ps
     - +43.5 ps
   * - hold slack, worst (func FF)
     - +8.6 ps
     - +3.0 ps (``u_rec_ingress/table_q[64]`` scan input)
   * - clock latency (mean of the port registers) and skew over the top's own registers (SS)
     - 451.6 ps, 73.1 ps
     - 473.7 ps, 70.0 ps
   * - port skew (SS), clock slew (TT, limit 60 ps)
     - 34.1 ps, 46.1 ps
     - 15.6 ps, 41.0 ps
   * - static IR drop (limit 1.6%)
     - 0.95% VSS, 0.98% VDD
     - 0.95% VSS, 0.98% VDD
   * - power of the ``sustained`` run (SRAMs from budget, estimate)
     - 48.2 mW
     - 48.4 mW (SRAMs 45.2 mW, clock 2.2 mW)
   * - standard-cell area
     - 2,172.3 um2
     - 2,201.8 um2

Own checks
----------

make signoff's last step, ``make check-own check-scan-shift-top check-flat-timing check-power
LEVEL_STAGE=6_final``, on the databases and sign-off outputs of this run:

- Four-state run: FOUR-STATE PASS, no control output unknown in 1,226 cycles after an 8-cycle
  reset.
- Clock gating: tile 96.4% (3,681 of 3,817 flops), the top's own 95.4% (2,400 of 2,515), block
  96.4%; CLOCK GATING PASS (limit 90%).
- SLVT share: 0.6% at both levels (tile 115 of 19,716 cells, top 93 of 14,640); VT SHARE PASS
  (limit 25%).
- Scan shift: tile 4 chains, 3,817 flops; top 8 chains, 33,049 flops through the tiles'
  netlists (Verilator); SCAN SHIFT PASS at both levels.
- Flat timing (scripts/flat_timing.sh, both levels' final netlists and SPEF in one STA session
  per mode and corner): **FLAT TIMING FAIL** on skew. make signoff stopped here with an error.

::

   mode      check           value ps  limit ps        note
   func  SS  setup               43.5       0.0  PASS  u_collector/pulls_left[1]$_SDFFE_PN0P_/D
   func  SS  hold                22.2       0.0  PASS  u_rec_ingress/bank_mask[2]$_SDFFCE_PN1P_/SI
   func  SS  insertion          558.9     595.0  PASS  u_tile_clock_ctl/enable[7]$_DFF_P_/CLK
   func  SS  skew               101.6     100.0  FAIL  u_tile3/u_matrix/upper_shift[11]$_DFFE_PP_/CLK to u_tile_clock_ctl/enable[7]$_DFF_P_/CLK
   func  FF  hold                 1.8       0.0  PASS  u_rec_ingress/packet_valid$_SDFF_PN0_/D
   shift SS  setup             4520.7       0.0  PASS  u_res_drain/_1275_/ENA
   shift SS  hold                22.2       0.0  PASS  u_rec_ingress/bank_mask[2]$_SDFFCE_PN1P_/SI
   shift FF  hold                 1.8       0.0  PASS  u_rec_ingress/packet_valid$_SDFF_PN0_/D

The latest register over both levels is again the top's ``u_tile_clock_ctl/enable[7]``, at
558.9 ps, and the earliest a tile register at 457.3 ps: 1.6 ps past the 100 ps window. In
top-route-5 the same register was 0.9 ps past it, and top-route-6 (placement of top-route-5,
lone split registers at the leaf's level) met it at 89.5 ps. This run's top was placed anew on
the new tile views, and its clock tree step saw the top's registers end at 607.4 ps on placement
parasitics and put 395 early-leaf pads in, against 46 in top-route-6. Why ``enable[7]`` ends up
last on this placement has not been traced yet; the miss stands in signoff/pending.

The flat hold slack at FF is +1.8 ps (``u_rec_ingress/packet_valid``), and the top's sign-off
hold slack +3.0 ps: both met, with little margin.

- Power ratios (``make check-power``): not run by make signoff, which stopped at flat timing. A
  separate ``make check-power LEVEL_STAGE=6_final`` on this build had finished its three bench
  runs (idle, partial, sustained: BENCH PASS) but not its power reports when this record was
  written, so no ratios of this run are given; the README's ratios are still top-route-5's.

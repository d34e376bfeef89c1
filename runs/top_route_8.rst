Top with every tile pin at or after the trunk's target: flat skew met, one clock pin over the slew limit
=======================================================================================================

Run top-route-8 took the build of ``make signoff`` at commit c11246c (runs/make_signoff_7.rst:
tile-route-7 and the top's synthesis, floorplan and placement of top-route-7) and ran the top
again from its clock tree stage at commit 818417a, by ``make signoff`` in the same checkout
after the top's stage 4 to 6 files had been moved aside. The tile's results and views, and the
top's placement, are top-route-7's. The top's flow ran on eight threads and the tile's sign-off
beside it on seven, both at low priority beside another run.

What top-route-7 showed
-----------------------

Flat timing of top-route-7 missed skew by 1.6 ps (101.6 ps). Both ends were traced on its
routed database (SS, extracted parasitics):

- The earliest register was ``u_tile3/u_matrix/upper_shift[11]``. The trunk script rounded each
  tile gate's pad count to the nearest, so the tile clock pins came at 265.6 to 287.1 ps, and
  ``u_tile3``'s at the early end.
- The latest was ``u_tile_clock_ctl/enable[7]`` at 558.9 ps. It was alone in its group when a
  long clock leaf was split, so its split buffer sat at the register and was driven from the
  parent net: that wire ran 199 um, with 72 ps of wire delay and 207 ps of slew at the buffer's
  input.

The changes (commit 818417a)
----------------------------

- ``trunk_balance`` gives each gate the pads that bring its tile pin to the target or after it
  (within 3 ps), instead of the nearest count.
- ``trunk_split_long_leaves`` puts the buffer of a lone register that lies more than 60 um from
  the parent's driver on the way to it: half way, but no more than 60 um short of the register.
- ``make signoff`` runs every own check after a failure (``make -k``), so the power ratios are
  reported even when flat timing fails.

``make top-cts-experiment`` on top-route-7's placement (placement parasitics, SS) compared the
clock tree step before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-7's step
     - commit 818417a
   * - tile clock pins
     - 277.1 to 295.0 ps
     - 286.5 to 295.6 ps
   * - top registers
     - 520 to 606 ps
     - 492 to 576 ps
   * - pads in front of early leaves
     - 395
     - 88
   * - both levels, spread
     - 166 ps
     - 128 ps
   * - worst register clock slew
     - 44 ps
     - 55 ps

These are placement estimates: they put the top's latest register 48.5 ps (top-route-7) and
33.3 ps (top-route-8) later than the routed databases did.

Flow
----

Hold repair inserted 2,400 buffers after the tree (top-route-7: 1,501) and 181 after global
routing, which had no overflow. The router converged in seven passes (4,500, 425, 212, 4, 3, 3
and 0 markers) in 1 h 10 min.

Sign-off
--------

``signoff run signoff/sch_top.toml -j 15 --record`` (make signoff): **SIGNOFF FAIL**, 28 checks
passed, ``clocks`` failed::

   FAIL  clocks       8 of 10 items passed, 198 s
           fail slew/func/TT: 64.147 ps (at most 60), u_tile_clock_ctl/enable[7]$_DFF_P_/CLK; 1 of 2515 pins over
           fail slew/shift/TT: 64.147 ps (at most 60), u_tile_clock_ctl/enable[7]$_DFF_P_/CLK; 1 of 2515 pins over

The buffer of that register stood 84 um from it (Manhattan), and the wire between them was
routed on M2 to M4: the slew was 17.8 ps at the buffer's output and 67.0 ps at the register at
SS (routed database, extracted parasitics). The placement estimate had given 55 ps at SS.
make stopped after this failure, before its own checks.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top-route-7
     - top-route-8
   * - setup slack, worst (func SS)
     - +43.5 ps
     - +55.3 ps
   * - hold slack, worst (FF)
     - +3.0 ps
     - +11.2 ps
   * - clock latency, skew over the top's registers (SS)
     - 473.7 ps, 70.0 ps
     - 449.1 ps, 83.6 ps
   * - port skew
     - 15.6 ps
     - 21.8 ps
   * - worst register clock slew (TT)
     - 41.0 ps
     - 64.1 ps, **over 60 ps**
   * - cell area
     - 2,201.8 um2
     - 2,179.0 um2
   * - power (SRAMs from typical views, estimate)
     - 48.4 mW
     - 48.3 mW
   * - IR drop, worst rail
     - 0.98%
     - 0.98%

Flat timing
-----------

``scripts/flat_timing.sh`` on the sign-off outputs of tile-route-7 and top-route-8, run by hand
with ``TILE_RUN`` and ``TOP_RUN`` set to them::

   mode      check           value ps  limit ps        note
   func  SS  setup               40.4       0.0  PASS  u_res_drain/out_word[1]$_DFFE_PP_/D
   func  SS  hold                31.5       0.0  PASS  u_tile1/u_matrix/g_row[6].upper_q[1]$_DFFE_PP_/SI
   func  SS  insertion          541.9     595.0  PASS  tile_rst_n[6]$_DFF_P_/CLK
   func  SS  skew                86.2     100.0  PASS  u_rec_ingress/presence[251]$_SDFFCE_PP0P_/CLK to tile_rst_n[6]$_DFF_P_/CLK
   func  FF  hold                 8.8       0.0  PASS  u_tile0/u_sel_out/left[1]$_SDFFE_PP0P_/SI
   shift SS  setup             4484.4       0.0  PASS  u_res_drain/out_word[1]$_DFFE_PP_/D
   shift SS  hold                31.5       0.0  PASS  u_tile1/u_matrix/g_row[6].upper_q[1]$_DFFE_PP_/SI
   shift FF  hold                 8.8       0.0  PASS  u_tile0/u_sel_out/left[1]$_SDFFE_PP0P_/SI

Skew fell from 101.6 to 86.2 ps, and flat hold at FF rose from +1.8 to +8.8 ps.
``u_tile_clock_ctl/enable[7]`` came at 523.8 ps (was 558.9). The routed tile pins came at
269.7 to 293.4 ps: ``u_tile6`` and ``u_tile7`` on the north branch 17 to 10 ps earlier than
the placement estimate's 286.5 ps.

Next (commit 5c99555)
---------------------

A lone far register now also gets a buffer of its own beside it, driven by the one on the way,
unless the lone sink is a buffer itself (such as a repair wire buffer). In the placement
estimate on the same placement, ``u_tile_clock_ctl/enable[7]`` then saw 12 ps of slew, the worst
register clock slew was 43 ps and the top's registers came at 500 to 584 ps. Moving the buffer
on the way to 30 um from the register instead was tried in the same estimate and rejected: the
parent's longer wire put the top's latest register at 593 ps (from 576 ps). This change ran in
the next ``make signoff`` (runs/make_signoff_9.rst).

Top with single registers of split clock leaves at the leaf's level: flat skew met
=================================================================================

Run top-route-6 took the placed top of run top-route-5 (same synthesis, floorplan, grid and
placement) from the clock tree to GDS on seven threads, with the tile views of tile-route-5 and
its ECO (``TILE_RESULTS`` set to that build on make's command line), at commit 7d507a3. It tests
one change of the clock tree step. The scan stitch change of the same commit did not run here,
since the placement is top-route-5's.

The change
----------

Flat timing of run top-route-5 put seven top registers last over both levels, at 522.5 to
540.3 ps, and ``u_tile_clock_ctl/enable[7]`` 100.9 ps after the earliest register (limit 100).
Each was alone in its group when the trunk script split a long clock leaf, so its own split
buffer gave it one level more than the leaf's other registers. ``trunk_split_long_leaves``
(flow/sch_top/clock_trunk.tcl) now drives the buffer of a one-register group from the net that
feeds the leaf's buffer, so the register sits at the leaf's level and still has a buffer next
to it, which keeps its clock slew low. A leaf left with no load loses its buffer.

The ECO of top-route-5 (``make top-eco``) hung these registers back on their long leaves, whose
clock slew was the reason for the split (up to 152 ps at SS on placement parasitics in run
top-route-2, limit 60 ps at TT), and was stopped in the router. It was removed in the same
commit.

::

   clknet_4_1_0_clk_core_regs: 2 registers over 45 ps of clock slew, 170 um across, split in 5, 5 of them single registers.
   clknet_4_1_0_clk_core_regs: no load left, its buffer clkbuf_4_1_0_clk_core_regs removed.
   Early leaves, round 0: top registers end at 559.6 ps, the tiles' at 546.0 ps, floor 474.6 ps; 46 pads.

Seventeen of the 38 split groups hold one register. In the placement estimate the top's latest
register came 14.1 ps earlier than in top-route-5 (573.7 ps), which lowered the floor of the
early-leaf pads, so 46 pads went in instead of 158. The trunk itself is unchanged: four pads in
front of the top's tree, tile pins 267.1 to 277.2 ps.

Hold repair inserted 2,203 buffers after the tree and 239 after global routing, which had no
overflow. The router converged in six passes (4,511, 397, 207, 1, 1 and 0 markers). Clock tree to GDS took 1 h 43 min on seven threads.

Sign-off
--------

``signoff run`` on a copy of signoff/sch_top.toml whose tile paths name tile-route-5's ECO
views (``--out`` of its own, ``-j 7``, not recorded): **SIGNOFF PASS**, 30 checks passed,
``drc`` on 147 of 735 windows as the configuration draws them.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5
     - top-route-6
   * - setup slack, worst (func SS)
     - +44.6 ps
     - +40.3 ps
   * - hold slack, worst (func FF)
     - +11.2 ps
     - +8.6 ps
   * - clock latency and skew over the top's own registers (SS)
     - 452.7 ps, 82.4 ps
     - 451.6 ps, 73.1 ps
   * - port skew (SS), clock slew (TT, limit 60 ps)
     - 25.0 ps, 42.6 ps
     - 34.1 ps, 46.1 ps
   * - static IR drop (limit 1.6%)
     - 0.95% VSS, 0.99% VDD
     - 0.95% VSS, 0.98% VDD
   * - power of the ``sustained`` run (SRAMs from budget, estimate)
     - 48.2 mW
     - 48.2 mW

Flat timing
-----------

``scripts/flat_timing.sh`` with ``TOP_RUN`` set to that sign-off run's folder and the tile's
sign-off of tile-route-5 with its ECO: **FLAT TIMING PASS**.

::

   mode      check           value ps  limit ps        note
   func  SS  setup               40.3       0.0  PASS  u_collector/tile_select[7]$_SDFFCE_PN0P_/D
   func  SS  hold                31.0       0.0  PASS  u_tile1/u_regfile/entry[980]$_DFFE_PP_/SI
   func  SS  insertion          527.9     595.0  PASS  tile_rst_n[6]$_DFF_P_/CLK
   func  SS  skew                89.5     100.0  PASS  u_tile7/u_matrix/g_row[29].lower_q[2]$_DFFE_PP_/CLK to tile_rst_n[6]$_DFF_P_/CLK
   func  FF  hold                 5.3       0.0  PASS  u_tile2/u_sel_out/sel_data[21]$_SDFF_PP0_/SI
   shift SS  setup             4512.0       0.0  PASS  u_res_drain/out_word[18]$_DFFE_PP_/D
   shift SS  hold                31.0       0.0  PASS  u_tile1/u_regfile/entry[980]$_DFFE_PP_/SI
   shift FF  hold                 5.3       0.0  PASS  u_tile2/u_sel_out/sel_data[21]$_SDFF_PP0_/SI

Skew over the registers of both levels fell from 100.9 to 89.5 ps and insertion from 540.3 to
527.9 ps. The latest register is still a lone one, ``tile_rst_n[6]``, 8.2 ps earlier than in
top-route-5.

This run cannot be rebuilt from its commit alone, since the tile ECO that made its views was
removed in the same commit; the run of ``make signoff`` from a clean checkout (runs/README.rst)
is the one that stands for the committed flow.

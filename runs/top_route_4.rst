Top on the tile's ECO views: both levels routed, top sign-off misses only IR drop
==================================================================================

Run top-route-4 took the top from synthesis on the tile views that ``make tile-abstract`` wrote
from the ECO variant of run tile-route-5 (one corner per session), with the fixes that the
sign-off of run top-route-3 called for (runs/top_route_3.rst): supply pins of the trunk cells,
``SLEW_MARGIN = 30``, via stacks of at most four by four cuts, the ``[[inserted]]`` hold on the
tiles' scan inputs and the static crossings of the tiles' constant result bits (commits 9f46b17,
839cc0f). It ran on eleven threads.

Flow
----

- Clock tree: tile pins 286 to 295 ps after balancing (target 283 ps, one pad in front of the
  top's tree, 43 trunk cells), twelve long leaves split, 37 pads in front of early leaves; the
  top's registers end at 519 ps and the tiles' (pin plus the view's 223 ps) at 520 ps, on
  placement parasitics. Hold repair inserted 2,169 buffers after the tree and 207 after global
  routing.
- Global routing had no overflow (M2 21%, M3 18%, M4 21% of the adjusted resources).
- Detailed routing converged in five passes (4,036, 470, 239, 1 and 0 markers); fill, final
  report and the GDS merge with the tile's ECO GDS followed. Picture: sch_top_final_4.png (trunk
  green, clock gates red).

Sign-off
--------

``signoff run signoff/sch_top.toml --record`` (runs/sch_top_signoff.txt, runs/signoff.csv):
SIGNOFF FAIL, 28 checks passed, ``ir`` failed. ``levels`` passed (the tile's own run says PASS on
the same GDS and RTL), and so did ``drc`` (0 violations in the windows the deck ran on), ``lvs``,
``grid``, ``electrical``, ``slack``, ``clocks``, ``equiv``, ``rtl`` and ``crossings``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst
     - +76.4 ps
   * - hold slack, worst
     - +6.6 ps
   * - clock latency and skew over the top's own registers (signoff's figures)
     - 415.3 ps, 93.6 ps
   * - clock slew, worst
     - 45.8 ps
   * - static IR drop (limit 1.6%)
     - VSS 3.23% (22.6 mV), VDD 2.39% (16.7 mV), both at ``u_res_bank1``
   * - power of the ``sustained`` run
     - 48.4 mW (SRAMs from their budgets, estimate)
   * - cells over both levels, utilization of the top's core
     - 145,182, 66.2%

The IR miss stands in signoff/pending: the result banks sit in the south end of the hub strip,
where the drop is worst, and this run's via stacks have fewer cuts than top-route-3's. Widening
the M8 and M9 straps over the banks, as the floorplan plans, is the next step; it was not run
here. After the pending rows were added, sign-off was not run again, so no run has shown the
verdict that they give.

Flat timing and power ratios
----------------------------

``make check-flat-timing`` on both routed levels (each level's sign-off netlist and extracted
parasitics): insertion delay 534.1 ps at SS with the derate (limit 595 ps, met), skew over all
registers of both levels 131.0 ps, from ``u_rec_ingress/presence[396]`` to a ``u_tile1`` matrix
register (limit 100 ps, missed), setup +57.4 ps, hold +31.0 ps at SS and +5.3 ps at FF.

``make check-power`` on the same netlists, gate-level runs of ``idle``, ``partial`` and
``sustained``, typical parasitics; standard-cell power (SRAM power from the kit's typical views,
estimate):

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
   * - idle
     - 12.68
     - 10.20
     - 2.48
   * - partial
     - 17.62
     - 10.20
     - 7.42
   * - sustained
     - 31.86
     - 10.20
     - 21.66

Idle is 11.43% of full load (limit 15%) and two subbands 34.25% (limit 35%). The script still
ends in POWER RATIOS FAIL: 1.48% of the drivers in each report have no parasitics, and the
script fails a report that is not fully annotated. Which nets those are (the ECO's or the
trunk's new nets are the first suspects) has not been looked at yet, so the ratios are not
counted as met.

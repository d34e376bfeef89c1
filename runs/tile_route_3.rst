Tile clock tree with the M5 wire model (stopped)
================================================

Run tile-route-3 rebuilt the tile from the floorplan at 50% of the synthesized area, with one
site of padding in detailed placement and the clock wires estimated on M5 while the tree is built
and repaired (flow/common/cts_pre.tcl). It ran on eight threads and was stopped after the detailed
router's first pass.

The core size of this run does not meet the specification's 58% starting utilization. It was a
probe of the router at a lower density, and run tile-route-5 returned to 58%.

Clock tree
----------

With the M5 wire model, the spread of clock arrival over the tile's 3,817 flops is small. The
figure that ``report_clock_skew`` gives (166 ps) pairs a flop with a clock gate's clock pin, which
the timer counts as a register. Over flop clock pins only, at SS with the late derate and
placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - value (ps)
   * - earliest flop
     - 245.3
   * - 5th percentile
     - 248.3
   * - median
     - 258.2
   * - 95th percentile
     - 272.2
   * - latest flop
     - 279.2

So the spread is 34 ps, while the longest insertion (279 ps, 266 ps before the 5% derate) is
above the 230 ps planned inside a tile. About 20 ps of it is the wire from the clock pin, which
the pin placement had put at the east end of the north edge.

Hold repair
-----------

Hold repair after the tree inserted 2,702 buffers for 2,387 endpoints. Of the endpoints that the
hold buffers drive, 2,318 are scan inputs (``SI``), 62 are data inputs and 314 are other hold
buffers. The scan stitch of that run ordered flops by location only, so most links joined two
flops behind different clock gates, whose arrivals differ by 20 to 30 ps at FF, while a link
has only the flop's clock-to-output (about 34 ps) to cover the hold time, the 8 ps uncertainty
and the 10 ps margin:

::

   -15.3  158.2   clock reconvergence pessimism
     5.3  163.5   library hold time
          ...
   u_matrix/g_row[13].upper_q[10]$_DFFE_PP_/QN -> u_matrix/g_row[14].lower_q[2]$_DFFE_PP_/SI
   (gates u_matrix/_2730_ and u_matrix/_2729_)

The scan stitch now keeps the flops of one clock gate together within each chain's stripe.
In run tile-route-4 (same floorplan) hold repair found 198 endpoints and inserted 337 buffers.

Routing
-------

Global routing had no overflow. The first pass of the detailed router took 28 minutes and ended
with 7,527 markers (tile-route-1: 12,783), still mostly M2 end-of-line keep-outs (1,917) and
markers to be checked again (1,213):

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    316      0     68      0     65      0      7      0      1
   Metal Spacing      144    146      0    492      0    315      0     60      0     18
   Recheck             10   1213      0    832      0    245      0     38      0      1
   Short                0    415     18    147      4    229      5     34      0     14
   eolKeepOut           0   1917      0    203      0    298      0     33      0      3

We stopped the run in the second pass, because its configuration (50%, scan order by location)
was not one we would keep, and the cores were needed for runs tile-route-4 and -5.

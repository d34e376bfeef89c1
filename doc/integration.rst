Elderberry-SCH integration notes
================================

Elderberry-SCH is one hard macro, ``sch_top``, placed beside the fronthaul SerDes. Its outline
is an L. The SerDes sits in a notch that takes the upper-right 40% of the macro's width and 35%
of its height. Records come in on the notch's horizontal inner edge, results leave on the south
edge, and clock, reset and scan enter on the west edge. The ports and their protocol are given in
"Elderberry-SCH interface", and the floorplan is derived in "Elderberry-SCH specification".

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - first cut (um)
   * - macro, width x height
     - 351 x 204
   * - notch for the SerDes, upper right
     - 140 x 71
   * - notch's horizontal inner edge, from the south edge
     - 133

These sizes follow the tile's area, and the final outline is the one in the LEF abstract.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``rec_data[63:0]``, ``rec_valid``, ``rec_ready``
     - the notch's horizontal inner edge, near its west end
   * - ``res_data[31:0]``, ``res_valid``, ``res_ready``
     - south edge, between 204 and 249 um from the west edge at the first cut
   * - ``clk_core``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west edge

Clock
-----

The macro has one clock, ``clk_core``, at 900 MHz (1.111 ns) in ``func`` and 100 MHz in
``shift``. The insertion delay from the ``clk_core`` pin to any register is at most 595 ps at SS
with the 5% late derate, to match the neighbouring blocks. We plan 530 ps before derating
(557 ps derated). Skew over all registers in the macro is at most 100 ps. The clock latency of
the macro will be given in its Liberty view.

Port budgets
~~~~~~~~~~~~

The outside delays below are counted from the mean clock arrival at the macro's registers, not
from the ``clk_core`` pin. A neighbour that meets them must see its clock at its own registers
at about the same time, which is why the insertion delays are matched. The minimum delay is 0,
so a signal may change right at the clock edge. What remains inside the macro allows for the
33 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside delay, max
     - outside delay, min
     - left inside the macro
   * - ``rec_data``, ``rec_valid``
     - in
     - 445 ps
     - 0
     - 633 ps
   * - ``rec_ready``
     - out
     - 445 ps
     - 0
     - 633 ps
   * - ``res_ready``
     - in
     - 555 ps
     - 0
     - 523 ps
   * - ``res_data``, ``res_valid``
     - out
     - 555 ps
     - 0
     - 523 ps

Reset
-----

``rst_n`` is active low. Its assertion is asynchronous and acts at once, and its release is
synchronized inside the macro, so it may come straight from the chip's reset. It must stay low
for at least 8 cycles of ``clk_core`` with the clock running. ``rec_ready`` and ``res_valid``
fall in the cycle in which ``rst_n`` falls. The release sequence is given in the interface.

Scan
----

The macro has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted at 100 MHz
with ``scan_en`` at 1. Every clock gate is transparent while ``scan_en`` is 1. With
``test_mode`` at 1 the internal reset follows ``rst_n`` without the synchronizer, so the chains
can be reset from the pin. In functional use ``scan_en`` and ``test_mode`` must be tied or
driven to 0. The chain lengths come with the netlist.

Power
-----

The macro has one supply rail pair, VDD and VSS. The tiles use M1 to M6, the macro routes signals
up to M7, and M8 and M9 carry its power straps. No chip routing over the macro is planned.

Each rail is fed through bumps on a 50 um grid. In the macro's drop analysis each bump is modelled
as feed points on the M9 straps under its 16 um pad. The static drop limit of 2% per rail
(0.4% in the tiles and 1.6% at the top) holds for that feed only, so a different bump map needs a
new drop run. The M8 and M9 straps are 1.6 um wide at a 5.4 um pitch for each rail over the whole
macro, sized for the hub strip, where the SRAMs make the power density highest (about
1.5 W/mm2, estimate).

The SRAM power below is estimated, because the kit's memory models are typical only.

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - power each (estimate)
   * - fakeram_256x64, record banks
     - 2
     - 2.5 mW
   * - fakeram7_256x32, result banks
     - 2
     - 1.5 mW

The kit ships these memories as abstracts with no layout, so the macro's GDS holds them as empty
cells.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - corners or modes
     - status
   * - LEF abstract
     - outline with the notch, pins, obstructions, VDD and VSS on M9
     -
     - not built yet
   * - Liberty
     - timing model of ``sch_top``
     - SS, TT, FF
     - not built yet
   * - GDS
     - full layout, memories as empty cells
     -
     - not built yet
   * - netlist
     - final Verilog netlist with scan stitched
     -
     - not built yet
   * - SPEF
     - extracted parasitics
     - SS, TT, FF
     - not built yet
   * - SDC
     - clock, port budgets and case analysis
     - ``func``, ``shift``
     - not built yet

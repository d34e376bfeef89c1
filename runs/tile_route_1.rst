First clock tree and routing of the tile (stopped)
==================================================

Run tile-route-1 took the placed tile of run trial-place through the flow's stock clock tree, timing
repair after the tree with the constraints read again, global routing and detailed routing, on
eight threads. We stopped it in the second pass of the detailed router, because it was not
converging fast enough to finish within the session.

Clock tree
----------

Setup held after the tree and its repair (``wns max 0.00``, ``tns max 0.00``), and hold after
repair with a 10 ps margin (worst hold slack +15.6 ps at the slow corner, placement parasitics).
The tree itself misses its budget. With placement parasitics at SS:

::

   Clock clk_core
    285.30 source latency u_regfile/present[17]$_DFFE_PP_/CLK ^
   -119.39 target latency u_pair_eval/_720_/CLK ^
     33.00 clock uncertainty
    -10.81 CRPR
   --------------
    188.10 setup skew

So the tile alone spreads its registers over about 166 ps, against 100 ps for both levels
together, and its longest insertion is 285 ps against the 230 ps planned inside a tile. The latest
registers sit behind the inferred clock gates of the candidate file, and the earliest are the
ungated evaluator flops, which is the coarse balancing of gated against free branches that the
tree builder is known for. The next tree must balance the gated branches and use a clock wire model
of M5, as the specification plans.

Routing
-------

Global routing had no overflow (M2 55%, M3 50%, M4 40% of the adjusted resources). The detailed
router's first pass ended with 12,783 violations and its second pass was at 10,125 after 19
minutes, when we stopped it.

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    246      0    158      0     16      0
   EOL                  0    590      0    250      0    150      0     13      0      3
   Metal Spacing      197    382      0   1010      0    421      0     90      0     16
   Recheck              7   1242      0    967      0    272      0     29      0      2
   Short                0   1113     60    430     23    300     16     57      1     16
   eolKeepOut           0   3102      0    815      0    711      0     69      0      9

Most markers are end-of-line keep-outs and shorts on M2, where the router reaches cell pins. The
placed picture of run trial-place shows why: the placer packs cells into dense clusters with
empty corners, and scan swap raised utilization from 58% to 63% after the core had been sized.
The global router's capacity estimate did not see that local pin density. For the next run we
plan to read the marker places first, then spread the clusters (a lower placement density and
padding for the wide scan flops) and derate M2 and M3 in the global router, so that global
routing sees the same shortage as the detailed router. The starting utilization stays at 58%.

What was not run
----------------

GRT-based timing, GDS, abstracts from the routed tile and the tile's full sign-off.

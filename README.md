# Elderberry-SCH

Elderberry-SCH is the beam-conflict user scheduler of a 64-beam massive-MIMO radio unit. Once per
slot it takes candidate users of eight subbands from the fronthaul L2 interface, finds the users of
each subband whose beams can be served together, and sends one result word per scheduled user to the
beam-weight block. It is one ASAP7 macro at 900 MHz: eight hardened subband tiles (`sch_tile`) and
a top level (`sch_top`) with four SRAMs, laid out as an L around the fronthaul SerDes.

![Tile after global routing](runs/sch_tile_grt_5.png)

The tile after global routing (run tile-route-5): standard cells blue, clock gates red and drawn
enlarged. The top after placement is in runs/sch_top_place.png.

**Status: not signed off.** The tile is routed to GDS with no DRC marker, and its `signoff` run
gives SIGNOFF OPEN: 26 checks pass and `electrical` fails on three scan outputs without a port
buffer, which stands in signoff/pending (runs/sch_tile_signoff.txt). The top is routed with no
router marker (run top-route-2), on tile views written from the tile's clock tree stage. Its
timing sign-off passes setup everywhere and misses hold by at most 2.7 ps at four endpoints, and
one bus branch's gated clock has too much slew (runs/sch_top_timing_signoff.txt). The top's full
`signoff` run, flat timing over both levels and the power ratios on routed netlists have not run
yet.

**RTL freeze** is declared at commit 1c89e2d. From there on an RTL change needs a reason from a
report, a review row or a failing test.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | tile: setup +15.8 ps at sign-off; top: met after the clock tree on placement parasitics (worst +3.5 ps) | tile-route-5 sign-off, top-route-1 |
| hold at SS and FF | met | tile: +5.8 ps at sign-off (FF); top: +6.7 ps after repair on placement parasitics | tile-route-5 sign-off, top-route-1 |
| tile latency, last record to selection ready | 560 cycles | 489 | tile bench |
| slot latency, marker to last result word | 1,150 cycles | 1,050 | top bench `sustained` |
| mean set interval, back to back | 900 cycles | 752 | top bench `burst` |
| flops behind clock gates | 90% per level | tile 96.4%, top's own flops 95.4%, block 96.4% | `make check-clock-gating` on the placed tile-route-5 and top-route-1 |
| SLVT share per level | 25% | 0% at both levels | `make check-vt-share`, same databases |
| no control output unknown after reset | none | none in 1,226 cycles after an 8-cycle reset | `make check-four-state` |
| scan shift through every chain | all chains | 8 chains, 33,049 flops, all shift | `make check-scan-shift-top`, same databases |
| tile starting utilization | 58% | 58% (65% once the scan twins are in, 68.4% routed) | tile-route-5 |
| channels between tiles | 12 um | at most 12 um | top-route-1 |
| skew over both levels | 100 ps | inside a tile 49.1 ps at sign-off; over the top's own flops about 134 ps, estimate, missed | tile-route-5 sign-off, top-route-1 |
| insertion delay from `clk_core` | 595 ps | tile pin to register 215.5 ps at sign-off; over both levels about 697 ps, estimate, missed | tile-route-5 sign-off, top-route-1 |
| static IR drop per rail | 2% (tile 0.4%, top 1.6%) | tile 0.28%; top not measured yet | tile-route-5 sign-off |
| idle and two-subband power | 15%, 35% of full load | not measured on a routed design yet | |

Figures from the benches come from `signoff run --only lock,design,bench`. The SRAM power and
timing rest on the kit's typical-only fakeram models and are estimates. The clock figures come
from placement parasitics after the tree and are estimates until flat timing has run on the
routed levels (`make check-flat-timing`).

The bounding box of the die is 343.6 x 201.7 um (0.0693 mm2), with tiles of 86.795 x 58.586 um.

DRC and LVS of the tile pass with no marker (tile-route-5 sign-off).

Mutation testing kills 30 of 30 tile mutants and 27 of 30 top mutants. The three top survivors
change nothing at the ports: the reset term and one test enable of the tile clock gates, and an
early select in the collector. A bench check on the tiles' clock pins caught the first two, but
a bench may not look inside the design, so they stay as survivors.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `tile/`, `top/` |
| `tb/`, `model/`, `tests/cases/` | self-checking benches of both levels, the Python reference model, directed cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and our own Tcl hooks by stage |
| `signoff/` | sign-off configuration of each level; `*.limits.toml` hold the specification's limits |
| `scripts/` | our own checks and the layout picture |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, pictures |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the installed sign-off command `signoff`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: model tests, lint, benches, coverage and mutants of both levels, tile flow through placement with its checks, early sign-off of both levels, floorplan check |
| `make bench` | both benches through `signoff run --only lock,design,bench` |
| `make flow` | the tile to GDS, its views one corner per session, then the top to GDS |
| `make tile-place`, `make tile-abstract`, `make top-place` | the flow by level and stage, into `build/flow/` |
| `make top-sources` | writes the top's supply feed points (signoff/sch_top.sources.toml) from its floorplan |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | our own floorplan and scan check of the placed levels |
| `make check-own`, `make check-own-bad` | our own checks on the build, and each of them failing on its bad input |
| `make check-flat-timing`, `make check-power` | flat timing of both levels and the power ratios, on the outputs of the `signoff` runs |
| `make signoff` | the whole flow, then `signoff` on both levels and our own checks |

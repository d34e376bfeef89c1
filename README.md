# Elderberry-SCH

Elderberry-SCH is the beam-conflict user scheduler of a 64-beam massive-MIMO radio unit. Once per
slot it takes candidate users of eight subbands from the fronthaul L2 interface, finds the users of
each subband whose beams can be served together, and sends one result word per scheduled user to the
beam-weight block. It is one ASAP7 macro at 900 MHz: eight hardened subband tiles (`sch_tile`) and
a top level (`sch_top`) with four SRAMs, laid out as an L around the fronthaul SerDes.

![Top level after placement](runs/sch_top_place.png)

The top after detailed placement (run trial-place): tiles outlined, SRAMs in the hub strip, the
SerDes notch hatched at the upper right.

**Status: not signed off.** Both levels are synthesized at full size and placed at 1.111 ns. A
first clock tree and routing run of the tile was stopped in detailed routing (runs/tile_route_1.rst).
Routing at both levels, GDS, hand-off views and the full `signoff` run are still open. The RTL is
not frozen yet.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup met after placement at both levels (tile +56 ps, top +47 ps) | trial-place |
| tile latency, last record to selection ready | 560 cycles | 489 | tile bench |
| slot latency, marker to last result word | 1,150 cycles | 1,050 | top bench `sustained` |
| mean set interval, back to back | 900 cycles | 752 | top bench `burst` |
| flops behind clock gates | 90% | block 92.6% (tile 96.4%, top's own flops 45.4%) | `make check-clock-gating` on trial-place |
| SLVT share per level | 25% | 0% at both levels | `make check-vt-share` on trial-place |
| no control output unknown after reset | none | none in 1,226 cycles after an 8-cycle reset, 400 idle cycles and one set | `make check-four-state` |
| scan shift through every chain | all chains | 8 chains, 33,041 flops, all shift | `make check-scan-shift-top` on trial-place |
| tile starting utilization | 58% | 58.3% | trial-place |
| channels between tiles | 12 um | at most 12 um | trial-place |
| skew, insertion delay | 100 ps, 595 ps | tile alone about 166 ps and 285 ps with the stock tree, missed | tile-route-1 |
| static IR drop per rail | 2% (tile 0.4%, top 1.6%) | not measured yet | |
| idle and two-subband power | 15%, 35% of full load | not measured yet | |
| hold at FF | met | not measured yet, not repaired before the tree | |

Figures from the benches come from `signoff run --only lock,design,bench`. The SRAM power and
timing rest on the kit's typical-only fakeram models and are estimates.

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
| `.ci/run` | the test command: model tests, lint, benches and mutants of both levels, tile flow through placement with its checks, early sign-off of both levels, floorplan check |
| `make bench` | both benches through `signoff run --only lock,design,bench` |
| `make tile-place`, `make tile-abstract`, `make top-place` | the flow by level and stage, into `build/flow/` |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | our own floorplan and scan check of the placed levels |
| `make check-own`, `make check-own-bad` | our own checks on the build, and each of them failing on its bad input |
| `make signoff` | the full sign-off of both levels |

# Elderberry-SCH

Elderberry-SCH is the beam-conflict user scheduler of a 64-beam massive-MIMO radio unit. Once per
slot it takes candidate users of eight subbands from the fronthaul L2 interface, finds the users of
each subband whose beams can be served together, and sends one result word per scheduled user to the
beam-weight block. It is one ASAP7 macro at 900 MHz: eight hardened subband tiles (`sch_tile`) and
a top level (`sch_top`) with four SRAMs, laid out as an L around the fronthaul SerDes.

![Top after routing](runs/sch_top_final_13.png)

The signed-off top after routing (run top-route-13): tiles outlined, SRAMs orange, clock gates
red, the tiles' clock trunk green, standard cells and fill blue, the SerDes notch hatched. The
routed tile (unchanged since release 1.0) is in runs/sch_tile_release_1_0.png.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | tile: setup +13.9 ps; top: +39.3 ps at sign-off; both levels flat: +39.3 ps | sign-off of tile-route-11 and top-route-13, `make check-flat-timing` on them |
| hold at SS and FF | met | tile +8.8 ps, top +9.6 ps at sign-off; flat +6.6 ps (FF) | same |
| tile latency, last record to selection ready | 560 cycles | 489 | tile bench |
| slot latency, marker to last result word | 1,150 cycles | 1,050 | top bench `sustained` |
| mean set interval, back to back | 900 cycles | 752 | top bench `burst` |
| flops behind clock gates | 90% per level | tile 96.4%, top's own flops 95.4%, block 96.4% | `make check-clock-gating LEVEL_STAGE=6_final` on tile-route-11 and top-route-13 |
| SLVT share per level | 25% | tile 0.6%, top 0.8%, block 0.6% | `make check-vt-share LEVEL_STAGE=6_final`, same databases |
| no control output unknown after reset | none | none in 1,226 cycles after an 8-cycle reset | `make check-four-state` |
| scan shift through every chain | all chains | tile 4 chains, 3,817 flops; top 8 chains, 33,049 flops; all shift | `make check-scan-shift` and `make check-scan-shift-top` with `LEVEL_STAGE=6_final` on the routed levels |
| tile starting utilization | 58% | 58% (65% once the scan twins are in, 68.5% routed) | tile-route-11 |
| outline (die area) | tile 5,100 um2, top 69,400 um2 | tile 5,085 um2 (86.795 x 58.586 um), top 69,394 um2 (343.602 x 201.960 um, notch 40.013% x 35.027%) | goals in sign-off of tile-route-11 and top-route-13 |
| logic cells (the plan's estimate, no limit) | tile about 24,000, top about 12,000, about 204,000 placed | tile 16,909, top 9,910; 145,182 logic and 172,071 placed cells over both levels, with NUM_USERS at its largest legal value, 32 | sign-off of tile-route-11 and top-route-13, `make check-vt-share` |
| channels between tiles | 12 um | at most 12 um | top-route-5 |
| insertion delay from `clk_core`, SS with derate | 595 ps | 547.2 ps, met | flat timing (`scripts/flat_timing.sh`) on tile-route-11 and top-route-13 |
| skew over all registers of both levels | 100 ps | 92.4 ps, met (86.2 ps on top-route-8, 101.6 ps on top-route-7) | same |
| static IR drop per rail | 2% (tile 0.4%, top 1.6%) | tile 0.31%, top 0.98% (worst rail of each) | sign-off of tile-route-11 and top-route-13 |
| idle and two-subband power | 15%, 35% of full load | 11.02%, 33.95% | `make check-power` on tile-route-11 and top-route-13 |

Figures from the benches come from `signoff run --only lock,design,bench`. The SRAM power and
timing rest on the kit's typical-only fakeram models and are estimates. Clock figures of the
flow stages (runs/) come from placement parasitics and are estimates; those above from flat
timing use each level's extracted parasitics.

The bounding box of the die is 343.602 x 201.960 um (0.0694 mm2), with tiles of 86.795 x 58.586
um; the top's core is 66.1% used after routing (top-route-13 sign-off).

Mutation testing catches 30 of 30 tile mutants and 19 of 20 of its control mutants, and 27 of
30 top mutants and 19 of 20 of its control mutants. No bench port of their level can show the
five survivors, so they stay listed (doc/design_review.rst, row 11). Four change nothing at the
ports: the present bit of a tile's second read port stuck at 1 (tile 98, top 109), the reset
term of the tile gate enables (top 18) and the test enable of tile 1's gate (top 23). The early
select in the collector (top 13) can only make a set's words leave a few cycles earlier, and
the specification does not fix the cycle of each word.

## Sign-off

**The layout of runs tile-route-11 and top-route-13 is signed off at both levels**:
`signoff run signoff/sch_tile.toml` gives **SIGNOFF PASS**, 27 checks, and `signoff run
signoff/sch_top.toml` gives **SIGNOFF PASS**, 29 checks with `levels`, DRC, LVS, IR drop and
the outline goals among them. The release bars (`signoff run --release`) pass at both levels on
the same build: **SIGNOFF PASS** sch_tile with 28 checks and sch_top with 30.
Every own check and `make handoff` pass on the same build (runs/top_route_13.rst). Its flow is
that of commit cf90b5f: the top's outline takes at least the SerDes's 40% x 35% share (notch
137.484 x 70.740 um, 40.013% x 35.027%, on a die of 343.602 x 201.960 um), the SRAMs' setup
and hold checks are derated by 10% in both modes, and flow/sch_top/eco_clock_slew.tcl gives
the far sinks of two wide clock leaves a buffer of their own ahead of detailed routing. The
build was made stage by stage in one working checkout (the tile at 2bd6c3a, whose tile inputs
cf90b5f leaves unchanged; the top up to global routing at 2bd6c3a and from detailed routing on
at cf90b5f), not by one `make signoff` from a clean checkout; runs/top_route_12.rst and
runs/top_route_13.rst list every command. The check lines are in runs/sch_tile_signoff_11.txt,
runs/sch_tile_release_11.txt, runs/sch_top_signoff_13.txt and runs/sch_top_release_13.txt, the
figures in runs/signoff.csv. signoff/pending holds no row. Every figure in this README comes from these runs unless its row
says otherwise. The ECO is a stage of the top's flow (`PRE_DETAIL_ROUTE_TCL`); no other ECO
script or patch exists.

**Release 1.0** is commit 0a43db0 (runs/release_1_0.rst): both levels signed off and the
release bars passed in one `make signoff` from a clean checkout. Its SerDes notch is 39.997% x
34.940% of the macro, under the SerDes's share, and its SRAM setup and hold checks carry no
derate, so its views are not for integration.

**RTL freeze** is declared at commit 1c89e2d. From there on an RTL change needs a reason from a
report, a review row or a failing test.

## Hand-off views

`make handoff` writes the views that chip integration takes of both levels into
`build/handoff/sch_tile/` and `build/handoff/sch_top/`: GDS (the top's holds the tile's layout,
the SRAMs are empty cells), abstract LEF (the top's L as two OVERLAP rectangles with the SerDes
notch free), Liberty at SS, TT and FF written one corner per session, netlists with and without
supply pins, SPEF at each corner of the sign-off, SDC for `func` and `shift`, and the block's
idle, partial and sustained power by level and group. Each view is read back once, into
`build/handoff/readback.txt`. doc/integration.rst describes the views and how to use them.
`make signoff` runs it last.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the installed sign-off command `signoff`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Open

- The signed-off build was made stage by stage, not by one `make signoff` from a clean
  checkout of the current commit; such a run has not been made on the corrected outline.
- The flow judges its stages by file date: a `make top` on an existing build merged the tile's
  GDS again and began the top again from synthesis (runs/top_route_13.rst). Rebuild from an
  empty build folder, or run single stages by name (`make top-do-STAGE`).
- Thin hold margins at the top: +9.6 ps at sign-off and +6.6 ps in flat timing (FF); +12.5 ps
  at the worst SRAM input with the check derate (runs/top_route_13.rst).
- The tile's detailed routing is the longest stage: 1 h 21 min of the release run's 2 h 52 min.
  Clock rules at single spacing on M2 to M4 cut the markers by 18% after the router's first
  pass and 29% after its second, but the change waits for a whole tile run with sign-off
  (runs/tile_drt_study.rst).
- The top's Liberty views model the latest clock-to-output of `rec_ready` and `res_*` only.
  Their earliest arrival is up to 286 ps before the view's figure, so hold at the receiving
  registers must be taken from the port budgets (doc/integration.rst).
- The top's flow log shows `couldn't open ""` from flow/sch_top/geometry.tcl 21 times, when the
  flow's variable dump calls `GEOMETRY` without its argument; the outline is not affected
  (runs/release_1_0.rst).
- The top's GDS carries the die-area box and the notch's blockage box as marker shapes over
  the notch. They must be dropped before the SerDes is merged.
- Five mutants survive, and no bench port shows them (doc/design_review.rst, row 11).
- The design is smaller than the first estimate, with `NUM_USERS` at its largest legal value.
- Thin margins: the two-subband power ratio and the flat skew (figures in the table above).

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

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: model tests, lint, benches, coverage and mutants of both levels, tile flow through placement with its checks, early sign-off of both levels, floorplan check, the top's outline on the signed-off tile's size and the notch rule failing on release 1.0's outline |
| `make bench` | both benches through `signoff run --only lock,design,bench` |
| `make flow` | the tile to GDS, its views one corner per session, then the top to GDS, on eight threads (`NUM_CORES`, pinned to `CPUS`) |
| `make top-cts-experiment` | a clock tree experiment on the placed top, arrivals summed up by scripts/clock_arrivals.py |
| `make tile-place`, `make tile-abstract`, `make top-place` | the flow by level and stage, into `build/flow/` |
| `make top-sources` | writes the top's supply feed points (signoff/sch_top.sources.toml) from its floorplan |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | our own floorplan and scan check of the placed levels |
| `make check-own`, `make check-own-bad` | our own checks on the build, and each of them failing on its bad input |
| `make check-flat-timing`, `make check-power` | flat timing of both levels and the power ratios, on the outputs of the `signoff` runs |
| `make handoff` | the hand-off views of both levels into `build/handoff/` from the build of `make signoff`, each read back once (`readback.txt`); `make handoff-bad` shows the read-backs failing on a LEF without a pin, a LEF with release 1.0's outline (notch under the SerDes's share) and a truncated Liberty file |
| `make release` | `signoff run --release` at both levels on the build of `make signoff` |
| `make closure-paths` | each level's five worst setup paths at SS and three worst hold paths at FF, from its sign-off outputs, for the run records |
| `make signoff` | the whole run: the tile to GDS and its views on fifteen threads, the tile's sign-off (on `SIGNOFF_CPUS`) beside the top's flow on eight, the top's sign-off on all cores, then our own checks; both sign-off runs are recorded in runs/signoff.csv. 2 h 52 min on fifteen cores of the release 1.0 machine (runs/release_1_0.rst); 5 h 45 min on the slower machine of runs/make_signoff_9.rst; every own check and `make handoff` run even after one fails, and any failure fails the run |

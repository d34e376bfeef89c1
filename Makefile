SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
# Routing results depend on the thread count, so it is pinned: the flow runs on eight threads.
NUM_CORES ?= 8
CPUS ?= 0-7

# FLOW
# The platform resets DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/flow/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"
RESULTS = $(BUILD)/flow/$(1)/results/asap7/$(1)/base

.PHONY: all lint bench synth floorplan place top-netlist tile-abstract tile-report top-report early \
	check-floorplan check-floorplan-tile check-floorplan-top ci signoff clean
all: lint bench

# LINT
# The kit has no simulation model of the LVT clock gate, so lint gets a stub of it.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
TILE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL = $(TILE_RTL) $(sort $(wildcard rtl/top/*.sv))
LINT_CELLS := $(BUILD)/lint/kit_cells.v

$(LINT_CELLS):
	mkdir -p $(dir $@)
	printf 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' > $@

lint: $(LINT_CELLS)
	verilator --lint-only --top-module sch_tile $(TILE_RTL) $(LINT_CELLS)
	verilator --lint-only -Wno-SPECIFYIGN --top-module sch_top $(TOP_RTL) $(LINT_CELLS) \
		$(KIT_VERILOG)/fakeram_256x64.v $(KIT_VERILOG)/fakeram7_256x32.v

# BENCHES
bench:
	signoff run signoff/sch_tile.toml --only lock,design,bench
	signoff run signoff/sch_top.toml --only lock,design,bench

# LEVELS
# tile-synth, tile-floorplan, tile-place, tile-abstract, top-synth, top-floorplan, top-place
tile-%:
	$(call ORFS,sch_tile) $*
top-%:
	$(call ORFS,sch_top) $*

# The top's netlist alone, which needs no views of the tile.
top-netlist:
	$(call ORFS,sch_top) $(call RESULTS,sch_top)/1_2_yosys.v

synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place

# The tile's views: one session per corner, read with the constraints that leave the clock
# port without a driving cell. ABSTRACT_SOURCE = 3_place serves an early look at the top.
ABSTRACT_SOURCE ?= 6_final
tile-abstract:
	for corner in WC TC BC; do \
		$(call ORFS,sch_tile) CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
			RUN_SCRIPT=$(PROJECT_ROOT)/flow/sch_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run; \
	done

# The tile's results, from which its views, its sign-off and the top are taken.
TILE_RESULTS = $(call RESULTS,sch_tile)

# A clock tree experiment on the placed top (flow/sch_top/cts_experiment.tcl): the flow's clock
# hooks around clock_tree_synthesis with CTS_EXPERIMENT_ARGS, no repair, arrivals summed up.
CTS_EXPERIMENT ?= stock
CTS_EXPERIMENT_ARGS ?= -sink_clustering_enable -repair_clock_nets
.PHONY: top-cts-experiment
top-cts-experiment:
	mkdir -p $(BUILD)/checks
	rm -f $(BUILD)/checks/cts_$(CTS_EXPERIMENT).txt
	$(call ORFS,sch_top) CTS_EXPERIMENT_ARGS="$(CTS_EXPERIMENT_ARGS)" \
		CTS_EXPERIMENT_OUT=$(BUILD)/checks/cts_$(CTS_EXPERIMENT).txt \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/sch_top/cts_experiment.tcl RUN_LOG_NAME_STEM=cts_experiment_$(CTS_EXPERIMENT) run
	python3 scripts/clock_arrivals.py --tile-lib $(TILE_RESULTS)/sch_tile_slow.lib $(BUILD)/checks/cts_$(CTS_EXPERIMENT).txt

# The top's supply feed points for sign-off, from its floorplan. The file is committed.
.PHONY: top-sources
top-sources:
	ODB=$(call RESULTS,sch_top)/2_floorplan.odb OUT=signoff/sch_top.sources.toml \
		openroad -no_splash -exit scripts/power_sources.tcl

# WHOLE FLOW
# The tile to GDS and its views, then the top to GDS on them.
.PHONY: flow tile top
flow: top
# The views are redone only when the routed tile or their script is newer.
tile:
	$(call ORFS,sch_tile) finish
	$(MAKE) $(TILE_RESULTS)/sch_tile.lef
$(TILE_RESULTS)/sch_tile.lef: $(TILE_RESULTS)/6_final.gds flow/sch_tile/abstract.tcl
	$(MAKE) tile-abstract
	test -f $@ || { echo "tile-abstract: no LEF was written"; exit 1; }
top: tile
	$(call ORFS,sch_top) finish

# Slack, area, cell counts and shares of a stage, by default the placed one.
REPORT_STAGE ?= 3_place
tile-report top-report: %-report:
	$(call ORFS,$(if $(filter tile,$*),sch_tile,sch_top)) REPORT_STAGE=$(REPORT_STAGE) \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) run

# EARLY SIGN-OFF
# The tile is judged on its placed database, the top on its netlist.
early:
	signoff run signoff/sch_tile.toml --early $(call RESULTS,sch_tile)/3_place.odb
	signoff run signoff/sch_top.toml --early $(call RESULTS,sch_top)/1_2_yosys.v

# OWN CHECKS
check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile:
	LEVEL=sch_tile CONFIG=flow/sch_tile/config.mk ODB=$(call RESULTS,sch_tile)/3_place.odb \
		openroad -no_splash -exit scripts/check_floorplan.tcl
check-floorplan-top:
	LEVEL=sch_top CONFIG=flow/sch_top/config.mk ODB=$(call RESULTS,sch_top)/3_place.odb \
		TILE_LEF=$(TILE_RESULTS)/sch_tile.lef \
		openroad -no_splash -exit scripts/check_floorplan.tcl

ci:
	.ci/run

# The whole run: the tile to GDS and its views on all cores, since nothing runs beside it (its
# detailed routing is most of the run's time); then the tile's sign-off on the cores that the
# top's flow leaves free (SIGNOFF_CPUS) while the top is laid out on eight; then the top's
# sign-off on all cores, and our own checks. A failure of either branch fails the run once both
# have ended. Every own check runs even after one has failed (make -k), and any failure fails
# the run. The tile's routing here is on fifteen threads, so it differs from `make tile`'s.
SIGNOFF_CPUS ?= 8-14
SIGNOFF_CORES ?= 7
ALL_CPUS ?= 0-14
ALL_CORES ?= 15
signoff:
	$(MAKE) tile NUM_CORES=$(ALL_CORES) CPUS=$(ALL_CPUS)
	mkdir -p $(BUILD)/logs
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/sch_tile.toml -j $(SIGNOFF_CORES) --record \
		>$(BUILD)/logs/signoff_sch_tile.log 2>&1 & tile_signoff=$$!; \
	if $(MAKE) top; then top=0; else top=1; fi; \
	if wait $$tile_signoff; then tile=0; else tile=1; fi; \
	cat $(BUILD)/logs/signoff_sch_tile.log; \
	[ $$top -eq 0 ] || { echo "signoff: the top's flow failed"; exit 1; }; \
	[ $$tile -eq 0 ] || { echo "signoff: the tile's sign-off failed"; exit 1; }
	taskset -c $(ALL_CPUS) signoff run signoff/sch_top.toml -j $(ALL_CORES) --record
	$(MAKE) -k check-own check-scan-shift-top check-flat-timing check-power handoff LEVEL_STAGE=6_final

# The release bars on the build of make signoff: both levels side by side, each into a folder of
# its own, so that the top's check of the tile's run still finds build/signoff/sch_tile.
.PHONY: release
release:
	mkdir -p $(BUILD)/logs
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/sch_tile.toml -j $(SIGNOFF_CORES) --release \
		--out $(BUILD)/signoff/release/sch_tile >$(BUILD)/logs/release_sch_tile.log 2>&1 & tile_release=$$!; \
	if taskset -c 0-7 signoff run signoff/sch_top.toml -j 8 --release --out $(BUILD)/signoff/release/sch_top; \
	then top=0; else top=1; fi; \
	if wait $$tile_release; then tile=0; else tile=1; fi; \
	cat $(BUILD)/logs/release_sch_tile.log; \
	[ $$top -eq 0 ] && [ $$tile -eq 0 ] || { echo "release: a level failed its release bars"; exit 1; }

clean:
	rm -rf $(BUILD)/flow $(BUILD)/lint

# OWN CHECKS ON THE BUILD
# The placed databases by default. A bad input must make each check fail with its message.
.PHONY: check-own check-own-bad check-four-state check-clock-gating check-vt-share check-scan-shift \
	check-scan-shift-top
LEVEL_STAGE ?= 3_place
LEVEL_DATABASES = $(TILE_RESULTS)/$(LEVEL_STAGE).odb $(call RESULTS,sch_top)/$(LEVEL_STAGE).odb
OPENROAD_CHECK = FLOW_HOME=$(FLOW_HOME) timeout 900 openroad -no_splash -exit

check-own: check-four-state check-clock-gating check-vt-share check-scan-shift
.PHONY: check-flat-timing check-power
check-power:
	FLOW_HOME=$(FLOW_HOME) taskset -c $(CPUS) scripts/power.sh --jobs $(NUM_CORES)
check-flat-timing:
	FLOW_HOME=$(FLOW_HOME) taskset -c $(CPUS) scripts/flat_timing.sh
check-four-state:
	scripts/four_state.sh
check-clock-gating:
	INPUTS="$(LEVEL_DATABASES)" $(OPENROAD_CHECK) scripts/clock_gating.tcl
check-vt-share:
	INPUTS="$(LEVEL_DATABASES)" $(OPENROAD_CHECK) scripts/vt_share.tcl
check-scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --level sch_tile --stage $(LEVEL_STAGE)
# The top's chains run through the tiles' netlists as well. Icarus needs most of an hour for
# that, Verilator about 7 minutes to build and seconds to run.
check-scan-shift-top:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --level sch_top --stage $(LEVEL_STAGE) --simulator verilator

# The worst setup paths at SS and hold paths at FF of each level, from its sign-off outputs,
# for the run record. A report, not a check.
.PHONY: closure-paths
closure-paths:
	mkdir -p $(BUILD)/checks/closure_paths
	for level in sch_tile sch_top; do for corner in SS FF; do \
		LEVEL=$$level CORNER=$$corner BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) timeout 1800 \
			sta -no_splash -no_init -threads 1 -exit scripts/closure_paths.tcl \
			>$(BUILD)/checks/closure_paths/$${level}_$$corner.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	head -q -n 6 $(BUILD)/checks/closure_paths/*_SS.log; head -q -n 4 $(BUILD)/checks/closure_paths/*_FF.log; \
	exit $$status

expect_failure = output=$$($(2) 2>&1) && { echo "$$output"; echo "the check passed a bad input"; exit 1; }; \
	echo "$$output"; grep -qF -- '$(1)' <<<"$$output" || { echo "expected message: $(1)"; exit 1; }

check-own-bad:
	$(call expect_failure,FAIL tile_clk[7:0] is xxxxxxxx,\
		scripts/four_state.sh --replace rtl/top/tile_clock_ctl.sv tests/cases/four_state_tile_clock_ctl.sv)
	$(call expect_failure,FAIL rec_ready is x,scripts/four_state.sh --reset-cycles 0)
	$(call expect_failure,FAIL clock_gating_ungated gated share 25.0% is under 90%,\
		INPUTS=tests/cases/clock_gating_ungated.v $(OPENROAD_CHECK) scripts/clock_gating.tcl)
	$(call expect_failure,is under 99.9%,\
		LIMIT=99.9 INPUTS=$(TILE_STAGE_RESULTS)/$(LEVEL_STAGE).odb $(OPENROAD_CHECK) scripts/clock_gating.tcl)
	$(call expect_failure,FAIL vt_share_slvt SLVT share 75.0% is over 25%,\
		INPUTS=tests/cases/vt_share_slvt.v $(OPENROAD_CHECK) scripts/vt_share.tcl)
	$(call expect_failure,FAIL chain 1: the pattern does not arrive,\
		FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --level sch_tile --stage $(LEVEL_STAGE) \
		--edit tests/cases/scan_shift_cut_link.tcl)
	$(call expect_failure,could not read total and macro power in tests/cases/power_bad/reports/idle.power.txt,\
		scripts/power.sh --reports tests/cases/power_bad/reports)
	$(call expect_failure,FAIL the sustained report has no parasitics on 3 drivers with loads,\
		scripts/power.sh --reports tests/cases/power_loaded_unannotated/reports)
	mkdir -p $(BUILD)/checks
	awk '/^\*D_NET/ { block++ } block < 5000 || block >= 5010 { print }' \
		build/signoff/sch_top/parasitics/TT.spef >$(BUILD)/checks/power_ten_nets_less.spef
	$(call expect_failure,FAIL the idle report has no parasitics on 10 drivers with loads,\
		TOP_SPEF=$(BUILD)/checks/power_ten_nets_less.spef WORK=$(BUILD)/checks/power_bad \
		scripts/power.sh --activity build/checks/power/idle.vcd --jobs 3)
	mkdir -p $(BUILD)/checks
	sed -f tests/cases/flat_timing_bad/unlinked_tile.sed build/signoff/sch_top/layout/final.v \
		>$(BUILD)/checks/flat_timing_unlinked.v
	$(call expect_failure,u_tile3 is not linked to the tile's netlist,\
		TOP_NETLIST=$(BUILD)/checks/flat_timing_unlinked.v WORK=$(BUILD)/checks/flat_timing_bad \
		FLOW_HOME=$(FLOW_HOME) timeout 1800 sta -no_splash -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,missing tests/cases/flat_timing_bad/SS.spef,\
		TOP_PARASITICS=tests/cases/flat_timing_bad WORK=$(BUILD)/checks/flat_timing_bad \
		FLOW_HOME=$(FLOW_HOME) timeout 1800 sta -no_splash -no_init -exit scripts/flat_timing.tcl)

# HAND-OFF
# The views that chip integration takes of both levels, written from the routed databases and
# the sign-off's outputs of one build (make signoff) into $(HANDOFF), and each read back once
# in the tool that consumes it. Every tool run is a target of its own under work/, with its log
# and time under logs/, at most HANDOFF_JOBS at a time. A run that fails leaves its read-back
# rows out, and readback.txt then fails the target.
HANDOFF = $(BUILD)/handoff
HANDOFF_JOBS ?= 3
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) HANDOFF=$(HANDOFF)
HANDOFF_OPENROAD = openroad -no_splash -exit -threads 1
HANDOFF_STA = sta -no_splash -exit -threads 1
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := SS TT FF
HANDOFF_READBACK := lef_sch_tile lef_sch_top gds \
	$(foreach corner,$(HANDOFF_CORNERS),model_sch_tile_$(corner) model_sch_top_$(corner)) \
	timing_sch_tile_func timing_sch_tile_shift timing_sch_top_func timing_sch_top_shift flat \
	power_idle power_partial power_sustained
handoff_row = printf '%-22s %-26s %-58s %s\n'

# $(call handoff_run,NAME,SETTINGS,COMMAND)
handoff_run = start=$$(date +%s); status=0; \
	$(HANDOFF_ENV) ROWS=$(HANDOFF_WORK)/$(1).rows $(2) nice -n 10 timeout 1800 $(3) \
		>$(HANDOFF)/logs/$(1).log 2>&1 || status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >>$(HANDOFF)/logs/times.txt; \
	[ $$status -eq 0 ] || { grep -v 1212 $(HANDOFF)/logs/$(1).log | tail -5; echo "handoff: $(1) failed"; exit 1; }; \
	touch $(HANDOFF_WORK)/$(1).done

.PHONY: handoff handoff-runs handoff-bad
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sch_tile $(HANDOFF)/sch_top $(HANDOFF_WORK) $(HANDOFF)/logs
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-runs || status=$$?; \
	{ $(handoff_row) view check result verdict; \
	  for name in $(HANDOFF_READBACK); do \
	    if [ -s $(HANDOFF_WORK)/$$name.rows ]; then cat $(HANDOFF_WORK)/$$name.rows; \
	    else $(handoff_row) $$name run "no read-back, see logs/$$name.log" FAIL; fi; \
	  done; } >$(HANDOFF)/readback.txt; \
	cat $(HANDOFF)/readback.txt; \
	echo "tool runs:"; sort -k2 -n -r $(HANDOFF)/logs/times.txt | sed 's/^/  /'; \
	echo "make handoff took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || grep -qE ' FAIL$$' $(HANDOFF)/readback.txt; then echo "HANDOFF FAIL"; exit 1; fi; \
	echo "HANDOFF PASS"

handoff-runs: $(foreach name,$(HANDOFF_READBACK),$(HANDOFF_WORK)/$(name).done)

# Copies: each level's GDS (the top's already holds the tile's layout) and the sign-off's
# parasitics at each of its corners.
$(HANDOFF_WORK)/copy_%.done:
	cp $(call RESULTS,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	for corner in $(HANDOFF_CORNERS); do \
		cp $(BUILD)/signoff/$*/parasitics/$$corner.spef $(HANDOFF)/$*/$*_$$corner.spef; \
	done
	touch $@

# Netlists and abstracts
$(HANDOFF_WORK)/layout_%.done:
	$(call handoff_run,layout_$*,LEVEL=$*,$(HANDOFF_OPENROAD) scripts/handoff_layout.tcl)

# Liberty, one corner per tool run. The top's views take the tile's of the same corner.
$(HANDOFF_WORK)/liberty_sch_tile_%.done:
	$(call handoff_run,liberty_sch_tile_$*,LEVEL=sch_tile CORNER=$*,$(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl)
$(HANDOFF_WORK)/liberty_sch_top_%.done: $(HANDOFF_WORK)/liberty_sch_tile_%.done
	$(call handoff_run,liberty_sch_top_$*,LEVEL=sch_top CORNER=$*,$(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl)

# SDC by mode
$(HANDOFF_WORK)/sdc_sch_tile_%.done:
	$(call handoff_run,sdc_sch_tile_$*,LEVEL=sch_tile MODE=$*,$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
$(HANDOFF_WORK)/sdc_sch_top_%.done: $(HANDOFF_WORK)/liberty_sch_tile_SS.done
	$(call handoff_run,sdc_sch_top_$*,LEVEL=sch_top MODE=$*,$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)

# Power of the whole block in the bench's runs, on check-power's activity
$(HANDOFF_WORK)/power_%.done: $(foreach level,sch_tile sch_top,$(HANDOFF_WORK)/layout_$(level).done \
		$(HANDOFF_WORK)/copy_$(level).done) $(HANDOFF_WORK)/sdc_sch_top_func.done
	$(call handoff_run,power_$*,RUN=$*,$(HANDOFF_STA) scripts/handoff_power.tcl)

# READ-BACK
$(HANDOFF_WORK)/lef_sch_tile.done: $(HANDOFF_WORK)/layout_sch_tile.done
	$(call handoff_run,lef_sch_tile,LEVEL=sch_tile LEF=$(HANDOFF)/sch_tile/sch_tile.lef,\
		$(HANDOFF_OPENROAD) scripts/handoff_lef.tcl)
$(HANDOFF_WORK)/lef_sch_top.done: $(HANDOFF_WORK)/layout_sch_top.done $(HANDOFF_WORK)/layout_sch_tile.done
	$(call handoff_run,lef_sch_top,LEVEL=sch_top LEF=$(HANDOFF)/sch_top/sch_top.lef,\
		$(HANDOFF_OPENROAD) scripts/handoff_lef.tcl)
$(HANDOFF_WORK)/gds.done: $(foreach level,sch_tile sch_top,$(HANDOFF_WORK)/copy_$(level).done \
		$(HANDOFF_WORK)/layout_$(level).done)
	$(call handoff_run,gds,,$(HANDOFF_PYTHON) scripts/handoff_gds.py)
$(HANDOFF_WORK)/model_sch_tile_%.done: $(HANDOFF_WORK)/liberty_sch_tile_%.done \
		$(HANDOFF_WORK)/layout_sch_tile.done $(HANDOFF_WORK)/sdc_sch_tile_func.done
	$(call handoff_run,model_sch_tile_$*,LEVEL=sch_tile CORNER=$*,$(HANDOFF_STA) scripts/handoff_model.tcl)
$(HANDOFF_WORK)/model_sch_top_%.done: $(HANDOFF_WORK)/liberty_sch_top_%.done \
		$(HANDOFF_WORK)/layout_sch_top.done $(HANDOFF_WORK)/sdc_sch_top_func.done
	$(call handoff_run,model_sch_top_$*,LEVEL=sch_top CORNER=$*,$(HANDOFF_STA) scripts/handoff_model.tcl)
$(HANDOFF_WORK)/timing_sch_tile_%.done: $(HANDOFF_WORK)/sdc_sch_tile_%.done \
		$(HANDOFF_WORK)/layout_sch_tile.done $(HANDOFF_WORK)/copy_sch_tile.done
	$(call handoff_run,timing_sch_tile_$*,LEVEL=sch_tile MODE=$*,$(HANDOFF_STA) scripts/handoff_timing.tcl)
$(HANDOFF_WORK)/timing_sch_top_%.done: $(HANDOFF_WORK)/sdc_sch_top_%.done \
		$(HANDOFF_WORK)/layout_sch_top.done $(HANDOFF_WORK)/copy_sch_top.done
	$(call handoff_run,timing_sch_top_$*,LEVEL=sch_top MODE=$*,$(HANDOFF_STA) scripts/handoff_timing.tcl)
$(HANDOFF_WORK)/flat.done: $(HANDOFF_WORK)/model_sch_top_SS.done \
		$(foreach level,sch_tile sch_top,$(HANDOFF_WORK)/layout_$(level).done $(HANDOFF_WORK)/copy_$(level).done)
	$(call handoff_run,flat,,$(HANDOFF_STA) scripts/handoff_flat.tcl)

# Each read-back must fail on its bad input: a LEF that lost a pin, a LEF with release 1.0's
# outline, whose notch is under the SerDes's share, and a truncated Liberty file.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-bad:
	mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_bad/missing_pin.sed $(HANDOFF)/sch_top/sch_top.lef >$(HANDOFF_BAD)/sch_top.lef
	$(call expect_failure,no pin rec_valid,\
		$(HANDOFF_ENV) LEVEL=sch_top LEF=$(HANDOFF_BAD)/sch_top.lef $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl)
	sed -f tests/cases/handoff_bad/release_1_0_outline.sed $(HANDOFF)/sch_top/sch_top.lef \
		>$(HANDOFF_BAD)/sch_top_release_1_0.lef
	$(call expect_failure,under the SerDes share of 40% x 35%,\
		$(HANDOFF_ENV) LEVEL=sch_top LEF=$(HANDOFF_BAD)/sch_top_release_1_0.lef $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl)
	sed -f tests/cases/handoff_bad/truncated_liberty.sed $(HANDOFF)/sch_tile/sch_tile_slow.lib \
		>$(HANDOFF_BAD)/sch_tile_slow.lib
	$(call expect_failure,sch_tile_slow.lib does not read,\
		$(HANDOFF_ENV) LEVEL=sch_tile CORNER=SS LIBRARY=$(HANDOFF_BAD)/sch_tile_slow.lib \
		$(HANDOFF_STA) scripts/handoff_model.tcl)

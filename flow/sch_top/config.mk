export DESIGN_NAME = sch_top
export DESIGN_NICKNAME = sch_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/tile/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sch_top/func.sdc

# HARDENED TILE AND SRAMS
# The tile's RTL is read for its ports only, and its Liberty is left out of synthesis, whose
# reader would refuse the NUM_USERS override on a Liberty cell. Its LEF and its views per
# corner come from the tile's build. The SRAMs have a typical view only.
export SYNTH_BLACKBOXES = sch_tile
export TILE_RESULTS ?= $(PROJECT_ROOT)/build/flow/sch_tile/results/asap7/sch_tile/base
export TILE_LEF = $(TILE_RESULTS)/sch_tile.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS) $(TILE_RESULTS)/sch_tile_slow.lib
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS) $(TILE_RESULTS)/sch_tile_fast.lib
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds

# FLOORPLAN
# Die and core follow from the tile's size: the die is the bounding rectangle of the L and
# the core is the L itself.
GEOMETRY = $(if $(wildcard $(TILE_LEF)),$(shell tclsh $(SCH_FLOW)/sch_top/geometry.tcl $(1) $(TILE_LEF)))
export DIE_AREA := $(call GEOMETRY,die)
export CORE_AREA := $(call GEOMETRY,core)
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(SCH_FLOW)/sch_top/floorplan_post.tcl
export IO_CONSTRAINTS = $(SCH_FLOW)/sch_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(SCH_FLOW)/sch_top/macros.tcl
export PDN_TCL = $(SCH_FLOW)/sch_top/pdn.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(SCH_FLOW)/sch_top/final_report_pre.tcl

# PLACEMENT AND CLOCK TREE
export POST_GLOBAL_PLACE_TCL = $(SCH_FLOW)/sch_top/global_place_post.tcl
export PRE_CTS_TCL = $(SCH_FLOW)/sch_top/cts_pre.tcl
export POST_CTS_TCL = $(SCH_FLOW)/sch_top/cts_post.tcl

# The top's cells share the channels and the hub strip between fixed tiles and SRAMs. At the
# tile's target density (0.30 here) global placement diverged (GPL-0305); the trial placement
# converged at 0.41.
export PLACE_DENSITY_LB_ADDON =
export PLACE_DENSITY = 0.45

# HOLD
# Sign-off of run top-route-2 missed hold by up to 2.7 ps at four endpoints with the flow's
# 10 ps margin, and flat timing reads hold inside a level a few ps worse than alone.
export HOLD_SLACK_MARGIN = 20

# SLEW
# Sign-off of run top-route-3 found seven pins over the 320 ps slew limit at SS (up to 432 ps)
# that the flow's repair, on its estimated parasitics, had left: repair to 70% of the limit.
export SLEW_MARGIN = 30

# CLOCK PIN SLEW ECO
# Sign-off of run top-route-12 found six clock pins of one leaf over the 60 ps clock-pin slew
# limit at TT (up to 65.6 ps), far from their BUFx24 on a leaf 32 um wide. Global-route
# parasitics gave those pins 62.6 to 70.8 ps, 3 to 5% above the routed extraction. Ahead of
# detailed routing, pins over 57 ps on global-route parasitics get a buffer of their own.
export PRE_DETAIL_ROUTE_TCL = $(SCH_FLOW)/sch_top/eco_clock_slew.tcl
export ECO_CLOCK_SLEW_PS = 57
export ECO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

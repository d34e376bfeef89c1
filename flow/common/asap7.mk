export PLATFORM = asap7
ifeq ($(PROJECT_ROOT),)
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export SCH_FLOW = $(PROJECT_ROOT)/flow

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(SCH_FLOW)/common/synth.tcl
# Adders and multipliers keep the RTL's own structure: the kit's full-adder map and Yosys's
# internal ABC pass are left out.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
# LVT first, so flops and clock buffers are LVT. Synthesis maps to LVT and RVT only, and
# SLVT stays for the resizer, to keep it near the cells that need it.
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# CORNERS
# Synthesis maps at the slow corner (CORNER). From the floorplan on, the flow times and repairs
# the slow and the fast corner together, each with its own views of the macros.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# CONSTRAINTS
# The flow leaves the scan enable free, see the functional SDC.
export SDC_FLOW = 1

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export POST_FLOORPLAN_TCL = $(SCH_FLOW)/common/scan_swap.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Run tile-route-1 packed cells into dense clusters that the detailed router could not reach on
# M2: a lower target density and wider padding in global placement spread them.
export PLACE_DENSITY_LB_ADDON = 0.10
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
# The router's markers in tile-route-1 and -2 were mostly M2 end-of-line keep-outs between the
# pins of abutting cells: one site between cells in detailed placement leaves room for them.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(SCH_FLOW)/common/global_place_post.tcl
export TNS_END_PERCENT = 100

# ROUTING
export FASTROUTE_TCL = $(SCH_FLOW)/common/global_route.tcl

# CLOCK TREE
# Port budgets follow the built tree, so the constraints are read again after CTS before
# any repair. ORFS unsets SDC_FILE by then, hence a name of our own.
export SCH_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SCH_FLOW)/common/cts_pre.tcl
export POST_CTS_TCL = $(SCH_FLOW)/common/cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# REPORTS
export SKIP_REPORT_METRICS = 1

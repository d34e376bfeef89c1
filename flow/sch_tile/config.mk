export DESIGN_NAME = sch_tile
export DESIGN_NICKNAME = sch_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/tile/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sch_tile/func.sdc

# FLOORPLAN
# Landscape core, width 1.5 times the height.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6
export IO_CONSTRAINTS = $(SCH_FLOW)/sch_tile/pins.tcl
export PDN_TCL = $(SCH_FLOW)/sch_tile/pdn.tcl

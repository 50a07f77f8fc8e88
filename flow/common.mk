# Settings shared by the three levels, by stage of the flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Netlist and constraints from synthesis
# The project's make gives the build folder (build/, or a speed grade's)
DWE_BUILD ?= $(PROJECT_DIR)/build
export SYNTH_NETLIST_FILES = $(DWE_BUILD)/synth/$(DESIGN_NAME)/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
# scan_en stays free, so that shift paths get hold repair in the same runs
export SDC_FREE_SCAN_EN = 1

# LVT for flops and the clock tree, SLVT where timing asks for it
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan from flow/floorplan.py
include $(WORK_HOME)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/macros.tcl
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
# Spare cells, about 1% of each level's final placed cells
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
SPARE_CELLS_dwe_lane = 150
SPARE_CELLS_dwe_peak = 160
SPARE_CELLS_dwe_top = 95
export SPARE_CELLS = $(SPARE_CELLS_$(DESIGN_NAME))

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/sram_clock_attach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
# Flat timing reads hold inside a partition 4 to 6 ps worse than the
# partition's own run. Repair keeps 8 ps in hand (ps, the library unit), which
# sign-off reads as about 5 ps once the routes are extracted.
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/port_buffers.tcl
# Repair on the global routes runs in the hook below, with hold apart
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

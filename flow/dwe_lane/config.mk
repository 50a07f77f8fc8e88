export DESIGN_NAME = dwe_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Record banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dwe_lane/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export SCAN_PORT_EDGE = north
export SCAN_CHAIN_CLOCKS = clk clk clk clk

# Routing
export MAX_ROUTING_LAYER = M5
# Hold repaired once more on the extracted routes, so that 4 to 6 ps stay
# inside the partition when the chip is timed flat
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_timing.tcl

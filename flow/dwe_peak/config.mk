export DESIGN_NAME = dwe_peak
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Metric map
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# Placement
# The logic strip beside the map column is the tightest routing in the chip.
# From a clean build at 0.60 the placer packed the corner by the lower macro
# pair so that global routing was four gcell edges short, so the peak spreads
# its cells a little further than the other levels.
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dwe_peak/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export SCAN_PORT_EDGE = west
export SCAN_CHAIN_CLOCKS = clk clk clk clk

# Routing
export MAX_ROUTING_LAYER = M5
# Hold repaired once more on the extracted routes, so that 4 to 6 ps stay
# inside the partition when the chip is timed flat
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_timing.tcl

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

# Clock tree
# Scan chains follow the tree's leaves before timing repair. Stitched by
# place before the tree, 937 of the release 1.1 lane's 3,381 hold buffers
# served scan links between leaves (runs/hold_recovery.rst).
export POST_CTS_TCL = $(FLOW_DIR)/clock_scan.tcl
# Record banks clocked from three levels above their leaf through a cell of
# their own. Fed two levels up through the leaf's cell, as in release 1.1,
# their clocks came at 323 to 347 ps (fast corner) against 341 to 353 ps at
# the registers that write them, and their write data took 1,453 hold
# buffers; so fed, they come 56 to 63 ps ahead and take none
# (runs/hold_recovery.rst)
export SRAM_CLOCK_LEAD = 3
export SRAM_CLOCK_CELL = BUFx6f_ASAP7_75t_L

# Routing
export MAX_ROUTING_LAYER = M5
# Hold repaired once more on the extracted routes, so that 4 to 6 ps stay
# inside the partition when the chip is timed flat
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_timing.tcl

# A speed grade's own settings (DWE_GRADE), after the release's
ifdef DWE_GRADE
include $(FLOW_DIR)/grade_$(DWE_GRADE).mk
endif

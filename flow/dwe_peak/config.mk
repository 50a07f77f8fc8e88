export DESIGN_NAME = dwe_peak
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Metric map
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# Placement
# The list settles in the middle of the strip, and its rows of bits carry
# most of the vertical wiring. At 0.50 they spread over a little more of the
# strip than at 0.55, which took global routing from 25 tracks over its
# derated capacity to 6 on this floorplan before the guides below
# (runs/peak_floorplan.rst).
export PLACE_DENSITY = 0.50
# Map registers held in the map's pocket and the noise floor beside the
# result pins while the cells are first spread
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/dwe_peak/place_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/dwe_peak/after_global_place.tcl
# Spare cells (160, set in common.mk, which gives a grid of two columns),
# each group where its grid cell has the least wiring. Three columns of 200
# cells put a column of groups inside the list, and global routing ended one
# to four tracks over its derated capacity there (runs/peak_floorplan.rst).
export SPARE_CLEAR_OF_WIRING = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dwe_peak/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export SCAN_PORT_EDGE = west
export SCAN_CHAIN_CLOCKS = clk clk clk clk

# Clock tree
# Scan chains follow the tree's leaves before timing repair
export POST_CTS_TCL = $(FLOW_DIR)/clock_scan.tcl

# Routing
export MAX_ROUTING_LAYER = M5
# Hold repaired once more on the extracted routes, so that 4 to 6 ps stay
# inside the partition when the chip is timed flat
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_timing.tcl

# A speed grade's own settings (DWE_GRADE), after the release's
ifdef DWE_GRADE
include $(FLOW_DIR)/grade_$(DWE_GRADE).mk
endif

# The wide derivative (DWE_GRADE=wide): settings that differ from release
# 1.3, read after each level's own. Its sources are revision B's (make
# eco-src), its die is solved for 2:1 (flow/flow.mk gives flow/floorplan.py
# the aspect), and every level is hardened again in build/gwide; the
# constraints give each level its own budgets from DWE_GRADE
# (constraints/*.sdc).


# Lane: one row of lanes, each with its two record halves one above the
# other and its pins north over the logic region (flow/floorplan.py)
ifeq ($(DESIGN_NAME),dwe_lane)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dwe_lane/pins_wide.tcl
endif

# Top: pins for the one-row arrangement, scan ports north over the bus strip
ifeq ($(DESIGN_NAME),dwe_top)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dwe_top/pins_wide.tcl
export SCAN_PORT_EDGE = north
# Clock branches longer than this get repeaters on the bus strip
# (flow/dwe_top/clock_partitions.tcl)
export CLOCK_BRANCH_STEP = 60
# The routed top's registers aimed at the partitions' latest clock tree
# path, which the lane's early record macro clocks leave near its registers'
# mean (flow/dwe_top/latency_eco.tcl)
export LATENCY_VIEW_INSERTION = latest
endif

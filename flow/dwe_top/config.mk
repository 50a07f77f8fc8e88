export DESIGN_NAME = dwe_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Aiding table and the partitions' views, one Liberty file a corner
FLOW_ABSTRACT = $(DWE_BUILD)/flow/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(FLOW_ABSTRACT)/dwe_lane.lef $(FLOW_ABSTRACT)/dwe_peak.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
	$(FLOW_ABSTRACT)/dwe_lane_slow.lib $(FLOW_ABSTRACT)/dwe_peak_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
	$(FLOW_ABSTRACT)/dwe_lane_fast.lib $(FLOW_ABSTRACT)/dwe_peak_fast.lib

# Floorplan
export PDN_TCL = $(FLOW_DIR)/dwe_top/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dwe_top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export SCAN_PORT_EDGE = south
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk_reg

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/dwe_top/clock_root.tcl
export POST_CTS_TCL = $(FLOW_DIR)/dwe_top/clock_partitions.tcl
# No level above reads the top's hold worse than it does
export HOLD_SLACK_MARGIN = 5
# The clk inputs that the top's registers capture are repaired against a
# hold budget 30 ps early: read on the whole chip, their budget counts from
# a mean clk arrival up to 24 ps earlier than the top's own (dwe_top.sdc)
export SDC_INPUT_HOLD_MARGIN = 30

# Routing
export MAX_ROUTING_LAYER = M7

# GDS: the partitions' own streams go in
PARTITION_RESULTS = $(DWE_BUILD)/flow/$(1)/results/asap7/$(1)/base
export ADDITIONAL_GDS = $(call PARTITION_RESULTS,dwe_lane)/6_final.gds \
	$(call PARTITION_RESULTS,dwe_peak)/6_final.gds

# A speed grade's own settings (DWE_GRADE), after the release's
ifdef DWE_GRADE
include $(FLOW_DIR)/grade_$(DWE_GRADE).mk
endif

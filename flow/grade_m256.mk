# The derivative M256 (DWE_GRADE=m256): settings that differ from release 1.3,
# read after each level's own. Its sources are revision B's with the lane's
# record banks on one 256x256 macro each (make m256-src); the constraints
# give its lane its own budgets from DWE_GRADE (constraints/dwe_lane.sdc).
# The peak is release 1.3's hardened dwe_peak, reused as it is: the top reads
# its views and GDS from release 1.3's build folder, and no peak is built.

M256_RELEASE_FLOW = $(PROJECT_DIR)/build/flow

# Lane: two record macros of 256 words by 256 bits, every pin on one 84 um
# edge, facing each other across one logic region (flow/floorplan.py)
ifeq ($(DESIGN_NAME),dwe_lane)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/dwe_lane/pins_m256.tcl
endif

# Top: the derivative's lane views, and release 1.3's peak
ifeq ($(DESIGN_NAME),dwe_top)
M256_PEAK_VIEWS = $(M256_RELEASE_FLOW)/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(FLOW_ABSTRACT)/dwe_lane.lef $(M256_PEAK_VIEWS)/dwe_peak.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
	$(FLOW_ABSTRACT)/dwe_lane_slow.lib $(M256_PEAK_VIEWS)/dwe_peak_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
	$(FLOW_ABSTRACT)/dwe_lane_fast.lib $(M256_PEAK_VIEWS)/dwe_peak_fast.lib
export ADDITIONAL_GDS = $(call PARTITION_RESULTS,dwe_lane)/6_final.gds \
	$(M256_RELEASE_FLOW)/dwe_peak/results/asap7/dwe_peak/base/6_final.gds
endif

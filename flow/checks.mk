# The project's own checks of the targets that sign-off does not measure

CHECK_DIR ?= $(BUILD)/checks
CHECK_PYTHON ?= python3
CHECK_LEVELS := dwe_lane dwe_peak dwe_top

# Each level's layout is taken from sign-off's output by default, or from the
# flow's routed or placed results (CHECK_STAGE=routed, CHECK_STAGE_dwe_top=placed)
CHECK_STAGE ?= signoff
check_stage = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
# A variant may take a partition as it stands from release 1.3 (the
# derivative M256 its peak): layout, views and sign-off run are the release's
CHECK_REUSED ?= $(if $(REUSED_PEAK),dwe_peak)
CHECK_RELEASE_BUILD = build
check_reused = $(filter $(1),$(CHECK_REUSED))
check_build = $(if $(call check_reused,$(1)),$(CHECK_RELEASE_BUILD),$(BUILD))
check_results = $(call check_build,$(1))/flow/$(1)/results/asap7/$(1)/base
# Sign-off writes every configuration's run under build/signoff, a speed
# grade's too (signoff/LEVEL_GRADE.toml, build/signoff/LEVEL_GRADE), while
# the grade's layouts, views and checks are under its own build folder
CHECK_SIGNOFF ?= $(if $(GRADE),build/signoff,$(BUILD)/signoff)
# Sign-off configuration of each level: a speed grade's own (LEVEL_GRADE),
# or the release's for a reused partition
CHECK_SUFFIX = $(if $(GRADE),_$(GRADE))
# The top's sign-off run: dwe_top, or dwe_top_revb for revision B, or the
# grade's dwe_top_GRADE
CHECK_TOP ?= dwe_top$(CHECK_SUFFIX)
check_run = $(if $(filter dwe_top,$(1)),$(CHECK_TOP),$(1)$(if $(call check_reused,$(1)),,$(CHECK_SUFFIX)))
ifneq ($(and $(GRADE),$(filter dwe_top_revb,$(CHECK_TOP))),)
$(error revision B's top (CHECK_TOP=dwe_top_revb) is release 1.3's: run checks-revb without GRADE)
endif
check_signoff = $(CHECK_SIGNOFF)/$(call check_run,$(1))
check_netlist = $(if $(filter signoff,$(call check_stage,$(1))),$(call check_signoff,$(1))/layout/final.v,$(call check_results,$(1))/$(if $(filter placed,$(call check_stage,$(1))),3_place.v,6_final.v))
check_def = $(if $(filter signoff,$(call check_stage,$(1))),$(call check_signoff,$(1))/layout/final.def,$(call check_results,$(1))/$(if $(filter placed,$(call check_stage,$(1))),3_place.def,6_final.def))
check_view = $(call check_build,$(1))/flow/$(if $(and $(filter placed,$(call check_stage,$(1))),$(if $(call check_reused,$(1)),,placed)),abstract,views)/$(1).lef
# A grade's signoff stages name their runs (signoff:LEVEL_GRADE); its routed
# and placed stages are its own build folder's
check_stages = $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_stage,$(level))$(if $(GRADE),$(if $(filter signoff,$(call check_stage,$(level))),:$(call check_run,$(level))),$(if $(and $(filter dwe_top,$(level)),$(filter-out dwe_top,$(CHECK_TOP))),:$(CHECK_TOP))))
# The timer scripts look for sign-off's runs under BUILD/signoff unless told
# otherwise, and a grade's sessions must read its constraints: the scripts
# check that DWE_GRADE came through and that the clock has the grade's period
check_timer_options = $(if $(filter-out $(BUILD)/signoff,$(CHECK_SIGNOFF)),--signoff $(CHECK_SIGNOFF)) \
	$(if $(GRADE),--grade $(GRADE)) \
	$(if $(CHECK_REUSED),--reuse $(foreach level,$(CHECK_REUSED),$(level)=$(CHECK_RELEASE_BUILD)))

# Timer of the clock and flat sessions. The layout tool's own timer read the
# lane's setup 13 ps short of sign-off's and a flat hold 3 ps long, so
# OpenSTA times them, and the layout tool (CHECK_TIMER='$(PNR_TCL)', about
# six times faster) serves for a first look. Placed levels get their
# parasitics estimated by the layout tool either way.
CHECK_TIMER ?= sta -no_init -threads $(THREADS) -exit

# Libraries of the two timing corners
CHECK_LIBS_SS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
CHECK_LIBS_FF = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)

# Cell models for the scan simulation. The clock gate gets none from the
# Liberty, so the testbench's model stands in.
CHECK_CELLS = $(CHECK_DIR)/cells/asap7_cells.v
CHECK_MODELS = $(CHECK_CELLS) tb/models/ICGx1_ASAP7_75t_L.sv $(wildcard tb/models/fakeram*.sv)

$(CHECK_CELLS): $(SLOW_CELL_LIBS)
	mkdir -p $(@D)
	$(SYNTH_MODELS) $@ > $(@D)/models.log 2>&1 || { cat $(@D)/models.log; exit 1; }

.PHONY: checks check-scan check-outline check-vt check-clocks check-layers flat-timing check-partition-ir \
	$(addprefix check-scan-,$(CHECK_LEVELS))

checks: check-scan check-outline check-vt check-clocks check-layers flat-timing check-partition-ir

check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

# The top's chains run on through the partitions' netlists
check_scan_netlists = $(call check_netlist,$(1)) \
	$(if $(filter dwe_top,$(1)),$(call check_netlist,dwe_lane) $(call check_netlist,dwe_peak))

$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%: $(CHECK_CELLS)
	$(CHECK_PYTHON) flow/checks/scan_shift.py --top $* --netlist $(call check_scan_netlists,$*) \
		--cells $(CHECK_MODELS) --sim '$(SIM_GATES)' --work $(CHECK_DIR)/scan/$*

# The die's aspect is the floorplan's: release 1.3's 1.5 unless the variant
# solves for its own (the wide derivative's 2.0)
check_aspect = $(if $(FLOORPLAN_ASPECT), --aspect $(FLOORPLAN_ASPECT))

check-outline:
	$(CHECK_PYTHON) flow/checks/check_outline.py --def $(call check_def,dwe_top) \
		--lef $(call check_view,dwe_lane) $(call check_view,dwe_peak) $(PLATFORM_DIR)/lef/fakeram_256x64.lef$(check_aspect)

check-vt:
	$(CHECK_PYTHON) flow/checks/check_vt.py \
		--def $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_def,$(level)))

check-layers:
	$(CHECK_PYTHON) flow/checks/check_layers.py \
		--def $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_def,$(level))) \
		--view $(foreach level,dwe_lane dwe_peak,$(level)=$(call check_view,$(level)))

check-clocks:
	PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PYTHON) flow/checks/check_clocks.py --build $(BUILD)$(if $(strip $(check_timer_options)), $(strip $(check_timer_options))) \
		--stages $(check_stages) --libs-SS $(CHECK_LIBS_SS) --libs-FF $(CHECK_LIBS_FF) \
		--timer '$(CHECK_TIMER)' --estimator '$(PNR_TCL)' --work $(CHECK_DIR)/clocks

flat-timing:
	PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PYTHON) flow/checks/flat_timing.py --build $(BUILD)$(if $(strip $(check_timer_options)), $(strip $(check_timer_options))) \
		--stages $(check_stages) --libs-SS $(CHECK_LIBS_SS) --libs-FF $(CHECK_LIBS_FF) \
		--timer '$(CHECK_TIMER)' --estimator '$(PNR_TCL)' --work $(CHECK_DIR)/flat \
		--table $(CHECK_DIR)/flat/flat_timing.csv --port-table $(CHECK_DIR)/flat/flat_lane_ports.csv

# Top IR drop with each partition's current spread over its M5 pins. The
# solver's own thread pool is held to THREADS.
# PARTITION_IR_EXTRA='dwe_lane=5.696' adds that many mW to each instance
# of a partition, for power that its sign-off run leaves out.
PARTITION_IR_EXTRA ?=

check-partition-ir:
	OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) $(CHECK_PYTHON) flow/checks/check_partition_ir.py \
		--signoff $(CHECK_SIGNOFF) --top $(call check_signoff,dwe_top) --config signoff/$(CHECK_TOP).toml \
		$(if $(GRADE),--partition-runs $(foreach level,dwe_lane dwe_peak,$(level)=$(call check_run,$(level))) )$(if $(strip $(PARTITION_IR_EXTRA)),--extra-power $(strip $(PARTITION_IR_EXTRA)) )--work $(CHECK_DIR)/partition_ir

# Placed cells of each level by origin, spares apart, the top's last
CELL_LEVELS ?= $(CHECK_LEVELS)

.PHONY: cell-breakdown
cell-breakdown:
	$(CHECK_PYTHON) flow/checks/cell_breakdown.py --csv $(CHECK_DIR)/cells/breakdown.csv \
		--level $(foreach level,$(CELL_LEVELS),$(level)=$(call check_def,$(level)),$(call check_results,$(level))/1_2_yosys.v)

# SRAM derate of the derivative's lane. Its constraints must read cleanly on
# the synthesized lane, and a copy whose list of typical-only macros lacks
# fakeram7_256x256 must stop the read, so that a macro left off the list is
# never timed without the derate. The probe reads the derivative's build
# folder whatever GRADE is.
SRAM_DERATE_BUILD = build/gm256
SRAM_DERATE_DIR = $(SRAM_DERATE_BUILD)/checks/sram_derate
SRAM_DERATE_NETLIST = $(SRAM_DERATE_BUILD)/synth/dwe_lane/synth.v
SRAM_DERATE_LIBS = $(SLOW_CELL_LIBS) $(LIB_DIR)/fakeram7_256x256.lib
SRAM_DERATE_UNLISTED = $(SRAM_DERATE_DIR)/dwe_lane.unlisted.sdc

sram_derate_session = DWE_GRADE=m256 DERATE_TOP=dwe_lane DERATE_NETLIST=$(SRAM_DERATE_NETLIST) \
	DERATE_LIBS='$(SRAM_DERATE_LIBS)' DERATE_SDC=$(1) $(CHECK_TIMER) flow/checks/sram_derate.tcl > $(2) 2>&1

.PHONY: check-sram-derate
check-sram-derate:
	@test -s $(SRAM_DERATE_NETLIST) || { echo "FAIL  input missing: $(SRAM_DERATE_NETLIST)"; exit 1; }
	@mkdir -p $(SRAM_DERATE_DIR)
	@sed '/^set typical_only_macros /s/ *\bfakeram7_256x256\b//' constraints/dwe_lane.sdc > $(SRAM_DERATE_UNLISTED)
	@grep -q '^set typical_only_macros .*fakeram7_256x256' constraints/dwe_lane.sdc && \
		! grep -q '^set typical_only_macros .*fakeram7_256x256' $(SRAM_DERATE_UNLISTED) || \
		{ echo "FAIL  constraints/dwe_lane.sdc lists no fakeram7_256x256 to take off"; exit 1; }
	@$(call sram_derate_session,constraints/dwe_lane.sdc,$(SRAM_DERATE_DIR)/listed.log) && \
		grep -q "read cleanly" $(SRAM_DERATE_DIR)/listed.log || \
		{ tail -5 $(SRAM_DERATE_DIR)/listed.log; echo "FAIL  constraints/dwe_lane.sdc does not read cleanly"; exit 1; }
	@grep "^sram derate" $(SRAM_DERATE_DIR)/listed.log
	@! $(call sram_derate_session,$(SRAM_DERATE_UNLISTED),$(SRAM_DERATE_DIR)/unlisted.log) || \
		{ tail -5 $(SRAM_DERATE_DIR)/unlisted.log; echo "FAIL  the copy without fakeram7_256x256 read to its end"; exit 1; }
	@grep -q "macro fakeram7_256x256 has no SRAM derate" $(SRAM_DERATE_DIR)/unlisted.log || \
		{ tail -5 $(SRAM_DERATE_DIR)/unlisted.log; echo "FAIL  the copy stopped on another error"; exit 1; }
	@grep "^sram derate: read stopped" $(SRAM_DERATE_DIR)/unlisted.log
	@echo "sram derate: pass"

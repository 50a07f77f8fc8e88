# Floorplan and placement of the three levels

FLOW_LEVELS := dwe_lane dwe_peak dwe_top
FLOW_CORES ?= 8
FLOW_BUILD := $(CURDIR)/$(BUILD)/flow
FLOW_PYTHON ?= python3
FLOW_SYNTH ?= $(CURDIR)/$(BUILD)/synth
FLOW_ABSTRACT = $(FLOW_BUILD)/abstract
# The derivative M256 builds no peak: it reuses release 1.3's, from release
# 1.3's build folder (flow/grade_m256.mk)
REUSED_PEAK = $(filter m256,$(GRADE))
PEAK_FLOW_BUILD = $(if $(REUSED_PEAK),$(CURDIR)/build/flow,$(FLOW_BUILD))
FLOW_PARTITIONS = dwe_lane $(if $(REUSED_PEAK),,dwe_peak)
# The wide derivative's die is solved for 2:1 with its lanes in one row, the
# others' for release 1.3's 1.5:1 with two rows (flow/floorplan.py)
FLOORPLAN_ASPECT = $(if $(filter wide,$(GRADE)),2.0)
FLOORPLAN_ARRANGEMENT = $(if $(filter wide,$(GRADE)),row)

-include $(CURDIR)/tools/pnr.mk
OPENROAD_EXE ?= $(shell command -v openroad)
export OPENROAD_EXE

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

# The platform sets its own list, so the flow's goes on the command line.
# Scan flops stay free for sizing; negative-edge flops and clock gates don't.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*

# Synthesis has run already: with -o the flow takes the copied netlist and
# constraints as they are instead of rebuilding them every call.
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	-o $(call flow_results,$(1))/1_2_yosys.v \
	-o $(call flow_results,$(1))/1_2_yosys.sdc

# Placed timing at the slow corner alone
flow_report = $(call flow_orfs,$(1)) run CORNERS=slow \
	RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# Sizes and macro places of every level
.PHONY: flow-floorplan
flow-floorplan:
	$(FLOW_PYTHON) flow/floorplan.py --synth $(FLOW_SYNTH) --out $(FLOW_BUILD) \
		$(if $(REUSED_PEAK),--reuse-peak $(PEAK_FLOW_BUILD)/floorplan.json) \
		$(if $(FLOORPLAN_ASPECT),--aspect $(FLOORPLAN_ASPECT)) \
		$(if $(FLOORPLAN_ARRANGEMENT),--arrangement $(FLOORPLAN_ARRANGEMENT))

# Per level: netlist and constraints in, stages out of date by script, place
define flow_level
FLOW_SDC_$(1) ?= $(CURDIR)/constraints/$(1).sdc

$(call flow_results,$(1))/1_2_yosys.v: $(FLOW_SYNTH)/$(1)/synth.v
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

$(call flow_results,$(1))/1_2_yosys.sdc: $$(FLOW_SDC_$(1))
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

$(call flow_results,$(1))/2_1_floorplan.odb: flow/$(1)/config.mk flow/common.mk $(wildcard flow/grade_$(GRADE).mk) \
		flow/scan_swap.tcl $(wildcard $(FLOW_BUILD)/$(1)/floorplan.mk) \
		$(if $(filter dwe_top,$(1)),flow/dwe_top/pdn.tcl,flow/pdn_partition.tcl) flow/pdn_rails.tcl
	rm -f $$@

$(call flow_results,$(1))/3_1_place_gp_skip_io.odb: flow/scan_stitch.tcl flow/scan_helpers.tcl $(wildcard flow/$(1)/place_guides.tcl)
	rm -f $$@

$(call flow_results,$(1))/3_3_place_gp.odb: flow/spares.tcl $(wildcard flow/$(1)/after_global_place.tcl)
	rm -f $$@

$(call flow_results,$(1))/3_2_place_iop.odb: flow/$(1)/pins.tcl flow/pin_helpers.tcl \
		$(if $(GRADE),$(wildcard flow/$(1)/pins_$(GRADE).tcl))
	rm -f $$@

$(call flow_results,$(1))/4_1_cts.odb: flow/sram_clock_detach.tcl flow/sram_clock_attach.tcl \
		flow/hold_repair.tcl $(if $(filter dwe_top,$(1)),,flow/clock_scan.tcl flow/scan_restitch.tcl flow/scan_helpers.tcl)
	rm -f $$@

.PHONY: place-$(1) report-$(1) check-$(1) image-$(1)
place-$(1): flow-floorplan $(call flow_results,$(1))/1_2_yosys.v \
		$(call flow_results,$(1))/1_2_yosys.sdc \
		$(call flow_results,$(1))/2_1_floorplan.odb \
		$(call flow_results,$(1))/3_1_place_gp_skip_io.odb \
		$(call flow_results,$(1))/3_2_place_iop.odb \
		$(call flow_results,$(1))/3_3_place_gp.odb
	$$(call flow_orfs,$(1)) place
	$$(call flow_report,$(1))

report-$(1):
	$$(call flow_report,$(1))

check-$(1):
	$(FLOW_PYTHON) flow/check_floorplan.py --level $(1) \
		--def $(call flow_results,$(1))/3_place.def \
		--floorplan $(FLOW_BUILD)/floorplan.json \
		--config flow/$(1)/config.mk flow/common.mk \
		$(if $(filter dwe_top,$(1)),--lef $(FLOW_ABSTRACT)/dwe_lane.lef \
			$(if $(REUSED_PEAK),$(PEAK_FLOW_BUILD)/views,$(FLOW_ABSTRACT))/dwe_peak.lef)

image-$(1):
	QT_QPA_PLATFORM=offscreen $$(call flow_orfs,$(1)) run \
		OPENROAD_EXE=$(shell command -v openroad) \
		RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=3_image
	mkdir -p doc/images
	convert $(call flow_reports,$(1))/3_place.png -colors 16 doc/images/$(1)_place.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Partition views for the top: one session a corner, so that each view has
# its own corner's clock-to-output

define flow_abstract
.PHONY: abstract-$(1)
abstract-$(1):
	mkdir -p $(FLOW_ABSTRACT)
	grep -v set_driving_cell $$(FLOW_SDC_$(1)) > $(FLOW_ABSTRACT)/$(1).sdc
	for corner in slow fast; do \
		$$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl \
			RUN_LOG_NAME_STEM=3_abstract_$$$$corner CORNERS=$$$$corner \
			ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(FLOW_ABSTRACT) \
			ABSTRACT_SDC=$(FLOW_ABSTRACT)/$(1).sdc || exit 1; \
	done
endef

$(foreach level,dwe_lane dwe_peak,$(eval $(call flow_abstract,$(level))))

.PHONY: place
place: $(addprefix place-,$(FLOW_LEVELS))

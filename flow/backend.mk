# Clock tree, routing, GDS and partition views of the three levels, and the
# full sign-off

FLOW_VIEWS = $(FLOW_BUILD)/views
VIEW_CORNERS = slow typical fast
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from these runs
SIGNOFF_FLAGS ?=

# The top reads the routed partitions' views, in place of the placed ones
flow_top = $(call flow_orfs,dwe_top) FLOW_ABSTRACT=$(FLOW_VIEWS)
flow_stage = $(if $(filter dwe_top,$(1)),$(flow_top),$(call flow_orfs,$(1)))

top_views = $(FLOW_VIEWS)/dwe_lane.lef $(PEAK_FLOW_BUILD)/views/dwe_peak.lef

# The top's partition clock pins and register tree are set on extracted
# wires once it is routed, in a session of the slow corner alone, then hold
# is repaired on extracted wires at both corners, and the result goes on as
# the routed database
TOP_RESULTS = $(call flow_results,dwe_top)
top_clock_eco = $(flow_top) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/latency_eco.tcl \
		RUN_LOG_NAME_STEM=5_4_latency_eco CORNERS=slow && \
	$(flow_top) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/routed_hold.tcl \
		RUN_LOG_NAME_STEM=5_5_routed_hold ROUTED_TIMING_TCL=$(CURDIR)/tools/routed_timing.tcl && \
	cp $(TOP_RESULTS)/5_5_routed_hold.odb $(TOP_RESULTS)/5_route.odb

# Per level: a stage runs again when a script or setting that it reads
# changes, and each stage keeps its database
define backend_level
$(call flow_results,$(1))/4_1_cts.odb: flow/set_rc.tcl flow/common.mk flow/$(1)/config.mk tools/pnr.mk \
		$(wildcard flow/grade_$(GRADE).mk) \
		$(wildcard flow/$(1)/clock_*.tcl)

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_results,$(1))/4_1_cts.odb flow/port_buffers.tcl \
		flow/grt_repair.tcl flow/hold_repair.tcl
	rm -f $$@

$(call flow_results,$(1))/5_2_route.odb: $(call flow_results,$(1))/5_1_grt.odb tools/routed_timing.tcl
	rm -f $$@

$(call flow_results,$(1))/5_route.odb: $(call flow_results,$(1))/3_place.odb \
		$(call flow_results,$(1))/4_1_cts.odb $(call flow_results,$(1))/5_1_grt.odb \
		$(call flow_results,$(1))/5_2_route.odb \
		$(if $(filter dwe_top,$(1)),flow/dwe_top/latency_eco.tcl flow/eco_route.tcl flow/dwe_top/routed_hold.tcl tools/routed_timing.tcl)
	$$(call flow_stage,$(1)) route
	$(if $(filter dwe_top,$(1)),$$(top_clock_eco))

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/5_route.odb
	$$(call flow_stage,$(1)) finish
	$(FLOW_PYTHON) $(CURDIR)/flow/gds_normalize.py $$@

.PHONY: route-$(1) gds-$(1)
route-$(1): $(call flow_results,$(1))/5_route.odb

gds-$(1): $(call flow_results,$(1))/6_final.gds
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call backend_level,$(level))))

# Placement when there is none yet. The top is placed again once the
# partitions have views of their own, and its GDS takes in theirs.
$(call flow_results,dwe_lane)/3_place.odb:
	$(MAKE) place-dwe_lane

$(call flow_results,dwe_peak)/3_place.odb:
	$(MAKE) place-dwe_peak

$(call flow_results,dwe_top)/3_place.odb: $(top_views)
	rm -f $(call flow_results,dwe_top)/1_synth.odb
	$(MAKE) place-dwe_top FLOW_ABSTRACT=$(FLOW_VIEWS)

$(call flow_results,dwe_top)/6_final.gds: $(call flow_results,dwe_lane)/6_final.gds \
	$(PEAK_FLOW_BUILD)/dwe_peak/results/asap7/dwe_peak/base/6_final.gds

# Partition views of the routed layout: LEF, and Liberty for each corner in a
# session of its own, from constraints without a driving cell on the clock
define backend_views
$(FLOW_VIEWS)/$(1).lef: $(call flow_results,$(1))/6_final.gds flow/write_abstract.tcl
	mkdir -p $(FLOW_VIEWS)
	grep -v set_driving_cell $$(FLOW_SDC_$(1)) > $(FLOW_VIEWS)/$(1).sdc
	for corner in $(VIEW_CORNERS); do \
		$$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl \
			RUN_LOG_NAME_STEM=6_views_$$$$corner CORNERS=$$$$corner \
			ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(FLOW_VIEWS) ABSTRACT_STAGE=6_final \
			ABSTRACT_SDC=$(FLOW_VIEWS)/$(1).sdc || exit 1; \
	done

.PHONY: views-$(1)
views-$(1): $(FLOW_VIEWS)/$(1).lef
endef

$(foreach level,dwe_lane dwe_peak,$(eval $(call backend_views,$(level))))

# Every level of the build folder from the RTL to GDS: the partitions and
# their views, then the top
.PHONY: build-levels
build-levels:
	$(MAKE) $(addprefix synth-,$(FLOW_PARTITIONS) dwe_top)
	$(MAKE) $(addprefix place-,$(FLOW_PARTITIONS))
	$(MAKE) gds-dwe_lane views-dwe_lane
	$(if $(REUSED_PEAK),,$(MAKE) gds-dwe_peak views-dwe_peak)
	$(MAKE) place-dwe_top FLOW_ABSTRACT=$(FLOW_VIEWS)
	$(MAKE) gds-dwe_top

# Full-mask variants of every level from revision B's sources, each in its
# own build folder: the 1.1 GHz grade and the wide derivative (a 2:1 die at
# 1.0 GHz with release 1.3's macros)
GRADES = 1100 wide

.PHONY: $(addprefix build-grade-,$(GRADES))
$(addprefix build-grade-,$(GRADES)): build-grade-%: eco-src
	$(MAKE) GRADE=$* build-levels

# Release 1.3's revisions A and B: every level, the metal-only change, the
# sign-off of each configuration one run at a time, the project's checks on
# both tops and the long revision B run
# The peak goes first: the derivative M256's top reads its run.
RELEASE_CONFIGS = dwe_peak dwe_lane dwe_top dwe_top_revb

.PHONY: signoff-release
signoff-release:
	$(MAKE) build-levels
	$(MAKE) eco-dwe_top
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-revb || status=1; \
	$(MAKE) eco-wrap-test || status=1; \
	exit $$status

# A grade: every level, the sign-off of its partitions and then its top,
# which reads theirs, and the project's checks
GRADE_SIGNOFF_JOBS ?= 6

.PHONY: $(addprefix signoff-grade-,$(GRADES))
$(addprefix signoff-grade-,$(GRADES)): signoff-grade-%:
	$(MAKE) GRADE=$* build-levels
	status=0; \
	for level in $(FLOW_LEVELS); do \
		signoff run signoff/$${level}_$*.toml -j $(GRADE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k checks GRADE=$* || status=1; \
	exit $$status

# The derivative M256: its lane and top around release 1.3's peak, whose
# layout, views and sign-off run must exist (make signoff-release)
.PHONY: signoff-derivative-m256
signoff-derivative-m256:
	$(MAKE) m256-src
	$(MAKE) GRADE=m256 build-levels
	status=0; \
	signoff run signoff/dwe_lane_m256.toml -j $(GRADE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	test -s build/signoff/dwe_peak/report.json || { echo "release 1.3's peak has no sign-off run"; exit 1; }; \
	signoff run signoff/dwe_top_m256.toml -j $(GRADE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks GRADE=m256 || status=1; \
	exit $$status

# Everything from a clean checkout. Release 1.3, the grades and the
# derivatives build in folders of their own. Release 1.3 runs beside two
# background jobs. The first takes the 1.1 GHz grade and then the derivative
# M256, whose top reads release 1.3's peak and its sign-off run, the first
# that release 1.3 makes. The wide derivative reads nothing of the others and
# runs in the second, so at most three top sign-offs (about 12 GB each) run
# at once. Each background part logs to its build folder. Revision B's and
# the derivative M256's sources are written once, before any job starts.
SIGNOFF_FIRST_JOB = 1100
SIGNOFF_OWN_JOBS = $(filter-out $(SIGNOFF_FIRST_JOB),$(GRADES))

.PHONY: signoff
signoff:
	$(MAKE) eco-src
	$(MAKE) m256-src
	status=0; \
	mkdir -p $(addprefix build/g,$(GRADES)) build/gm256; \
	{ for grade in $(SIGNOFF_FIRST_JOB); do \
		$(MAKE) signoff-grade-$$grade > build/g$$grade/signoff.log 2>&1 || echo FAILED >> build/g$$grade/signoff.log; \
	  done; \
	  $(MAKE) signoff-derivative-m256 > build/gm256/signoff.log 2>&1 || echo FAILED >> build/gm256/signoff.log; \
	} & jobs=$$!; \
	for grade in $(SIGNOFF_OWN_JOBS); do \
		{ $(MAKE) signoff-grade-$$grade > build/g$$grade/signoff.log 2>&1 || echo FAILED >> build/g$$grade/signoff.log; } & \
		jobs="$$jobs $$!"; \
	done; \
	$(MAKE) signoff-release || status=1; \
	wait $$jobs; \
	for folder in $(addprefix build/g,$(SIGNOFF_FIRST_JOB)) build/gm256 $(addprefix build/g,$(SIGNOFF_OWN_JOBS)); do \
		grep "^SIGNOFF\|^make.*Error\|^FAILED" $$folder/signoff.log; \
		! grep -q "^FAILED" $$folder/signoff.log || status=1; \
	done; \
	exit $$status

# Picture of a routed level
define backend_image
.PHONY: image-route-$(1)
image-route-$(1): $(call flow_results,$(1))/6_final.gds
	QT_QPA_PLATFORM=offscreen $$(call flow_stage,$(1)) run \
		OPENROAD_EXE=$(shell command -v openroad) IMAGE_STAGE=6_final \
		RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=6_image
	mkdir -p doc/images
	convert $(call flow_reports,$(1))/6_final.png -colors 16 doc/images/$(1)$(GRADE_SUFFIX)_route.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call backend_image,$(level))))

# Hold buffers of each routed level by the path that each repairs
# (flow/hold_classes.tcl): a table a level under build/checks/hold
HOLD_CLASSES_DIR = $(CURDIR)/$(BUILD)/checks/hold
.PHONY: hold-classes hold-classes-probe $(addprefix hold-classes-,$(FLOW_LEVELS))
hold-classes: $(addprefix hold-classes-,$(FLOW_LEVELS))

$(addprefix hold-classes-,$(FLOW_LEVELS)): hold-classes-%:
	mkdir -p $(HOLD_CLASSES_DIR)
	HOLD_CLASSES_OUT=$(HOLD_CLASSES_DIR)/$*.txt $(call flow_stage,$*) run \
		RUN_SCRIPT=$(CURDIR)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=6_hold_classes

# The table must fail on a hold buffer that no path passes: the probe adds
# one to the routed lane, and passes only if the table then fails on it
hold-classes-probe:
	mkdir -p $(HOLD_CLASSES_DIR)
	! HOLD_CLASSES_OUT=$(HOLD_CLASSES_DIR)/probe.txt $(call flow_orfs,dwe_lane) run \
		RUN_SCRIPT=$(CURDIR)/flow/hold_classes_probe.tcl RUN_LOG_NAME_STEM=6_hold_classes_probe
	grep "FAIL  hold999999" $(HOLD_CLASSES_DIR)/probe.txt

# Trial: hold repaired again after the tree on a level's database, each way
# in turn (flow/hold_rerepair.tcl); prints one line a way
HOLD_RERUN_WAYS = buffers:0:0 hold:0:0 hold:1:0 hold:1:1
.PHONY: $(addprefix hold-rerepair-,$(FLOW_LEVELS))
$(addprefix hold-rerepair-,$(FLOW_LEVELS)): hold-rerepair-%:
	for way in $(HOLD_RERUN_WAYS); do \
		cells=$${way%%:*}; rest=$${way#*:}; missed=$${rest%%:*}; trim=$${rest#*:}; \
		HOLD_RERUN_CELLS=$$cells HOLD_RERUN_MISSED=$$missed HOLD_RERUN_TRIM=$$trim \
		HOLD_RERUN_MARGIN=$(or $(HOLD_RERUN_MARGIN),8) $(call flow_stage,$*) run \
			RUN_SCRIPT=$(CURDIR)/flow/hold_rerepair.tcl RUN_LOG_NAME_STEM=4_hold_rerepair_$$cells$$missed$$trim \
			| grep "^hold rerepair" || exit 1; \
	done

# Threshold of the lane's adder cone at each saved stage (flow/cone_vt.tcl)
CONE_STAGES = 3_place 4_1_cts 5_1_grt 6_final
# The lane's record paths on the routed layout, one session a corner
# (flow/record_paths.tcl), for comparing the record macros of a build
.PHONY: record-paths
record-paths:
	for corner in slow fast; do \
		$(call flow_orfs,dwe_lane) run RUN_SCRIPT=$(CURDIR)/flow/record_paths.tcl CORNERS=$$corner \
			RUN_LOG_NAME_STEM=6_record_paths_$$corner > $(FLOW_BUILD)/record_paths.log 2>&1 \
			|| { tail -5 $(FLOW_BUILD)/record_paths.log; exit 1; }; \
		grep "^record paths:" $(FLOW_BUILD)/record_paths.log || exit 1; \
	done

# Flow settings of a variant (GRADE) against release 1.3's, level by level,
# from the flow's own variable dumps with the build folders taken out
SETTINGS_LEVELS = $(FLOW_PARTITIONS) dwe_top
settings_vars = $(1)/flow/$(2)/objects/asap7/$(2)/base/vars.sh

.PHONY: settings-diff
settings-diff:
	test -n "$(GRADE)" || { echo "settings-diff: name the variant with GRADE"; exit 1; }
	for level in $(SETTINGS_LEVELS); do \
		env -u DWE_GRADE DWE_BUILD=$(CURDIR)/build $(MAKE) -s -f $(FLOW_HOME)/Makefile \
			DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk WORK_HOME=$(CURDIR)/build/flow/$$level vars > /dev/null || exit 1; \
		$(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk \
			WORK_HOME=$(FLOW_BUILD)/$$level vars > /dev/null || exit 1; \
		echo "$$level:"; \
		$(FLOW_PYTHON) flow/settings_diff.py --release $(call settings_vars,$(CURDIR)/build,$$level) \
			--variant $(call settings_vars,$(CURDIR)/$(BUILD),$$level) --build $(CURDIR)/$(BUILD) --build $(CURDIR)/build \
			--ignore DWE_GRADE --ignore DWE_BUILD | sed 's#$(PLATFORM_DIR)/##g; s#$${FLOW_HOME}/platforms/asap7/##g; s#$(CURDIR)/##g' || exit 1; \
	done

.PHONY: cone-vt
cone-vt:
	for stage in $(CONE_STAGES); do \
		CONE_STAGE=$$stage $(call flow_orfs,dwe_lane) run RUN_SCRIPT=$(CURDIR)/flow/cone_vt.tcl \
			RUN_LOG_NAME_STEM=6_cone_vt_$$stage > $(FLOW_BUILD)/cone_vt.log 2>&1; \
		grep "^cone vt" $(FLOW_BUILD)/cone_vt.log || { tail -5 $(FLOW_BUILD)/cone_vt.log; exit 1; }; \
		! grep -q "^cone vt: .* FAIL" $(FLOW_BUILD)/cone_vt.log || exit 1; \
	done

# Hand-off of the routed levels: databases, streams, netlists, parasitics,
# partition views and constraints, collected under build/handoff, with
# revision B's top beside revision A's and the speed grades' levels beside
# release 1.3's

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_VIEWS = $(HANDOFF_DIR)/views
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_PARTITIONS := dwe_lane dwe_peak
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_TOPS := dwe_top dwe_top_revb
HANDOFF_PYTHON ?= python3
HANDOFF_TIMER ?= openroad -no_init -no_splash -threads 1 -exit

# Speed grades and derivatives that the hand-off collects beside release 1.3
# (HANDOFF_GRADES= for the release alone). A grade's levels go by their
# sign-off configurations, LEVEL_GRADE (dwe_lane_1100), in file names too,
# and come from the grade's build folder (build/gGRADE, make GRADE=GRADE) and
# its sign-off runs (build/signoff/LEVEL_GRADE). Its views are written in its
# own hand-off folder, build/gGRADE/handoff/views, by the flow's views step
# of the grade and again here, and its constraints are the release's files
# read with DWE_GRADE=GRADE, which every session of a grade's level is given.
HANDOFF_GRADES ?= 1100 m256 wide
handoff_grades = $(sort $(HANDOFF_GRADES) $(GRADE))

# The derivative M256 has no peak of its own: its top takes release 1.3's
# peak views, and its lane needs the 256x256 record macro. The wide
# derivative builds both partitions with release 1.3's macros, as the grade
# does.
HANDOFF_REUSED_m256 = dwe_peak
HANDOFF_GRADE_MACROS_m256 = fakeram7_256x256
handoff_grade_partitions = $(filter-out $(HANDOFF_REUSED_$(1)),$(HANDOFF_PARTITIONS))
HANDOFF_GRADE_PARTITIONS = $(foreach grade,$(HANDOFF_GRADES),$(addsuffix _$(grade),$(call handoff_grade_partitions,$(grade))))
HANDOFF_GRADE_TOPS = $(foreach grade,$(HANDOFF_GRADES),dwe_top_$(grade))
HANDOFF_GRADE_LEVELS = $(HANDOFF_GRADE_PARTITIONS) $(HANDOFF_GRADE_TOPS)
# The grade of a hand-off level, none for the release's
handoff_grade = $(firstword $(foreach grade,$(handoff_grades),$(if $(filter %_$(grade),$(1)),$(grade))))
# A grade's build folders: those of this make when it builds the grade
handoff_grade_flow = $(if $(filter $(1),$(GRADE)),$(FLOW_BUILD),$(CURDIR)/build/g$(1)/flow)
handoff_grade_dir = $(if $(filter $(1),$(GRADE)),$(HANDOFF_DIR),build/g$(1)/handoff)

# Sign-off runs that the hand-off names: by default those recorded in
# runs/runs.csv at the build's commit (HANDOFF_COMMIT, the checkout's by
# default) with the build's setup and hold; HANDOFF_RUNS=LEVEL=RUN names one,
# and revision B's top goes by its sign-off configuration, dwe_top_revb
HANDOFF_RUNS ?=
HANDOFF_COMMIT ?=
# A grade built at another commit than the release names it here
# (HANDOFF_COMMIT_m256=COMMIT)
handoff_grade_commits = $(foreach grade,$(HANDOFF_GRADES),$(if $(HANDOFF_COMMIT_$(grade)),--grade-commit $(grade)=$(HANDOFF_COMMIT_$(grade))))
HANDOFF_TABLE ?= runs/runs.csv
HANDOFF_MANIFEST ?= handoff/manifest.txt

# Largest slack difference allowed between the written and the source form.
# Each written file resolves the budgets at one corner, as sign-off does.
# Every budget is a multiple of 10 ps, so a budget written wrong shows.
HANDOFF_TOLERANCE_PS ?= 3

# Timer inputs: the kit's LEFs, each corner's cell and memory libraries
HANDOFF_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(HANDOFF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_LIBS_SS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_TT = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_FF = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)

# Revision B's top is the design dwe_top, routed as the flow's revb variant,
# and a grade's level the design of its name without the grade
handoff_design = $(if $(filter dwe_top_revb,$(1)),dwe_top,$(if $(call handoff_grade,$(1)),$(patsubst %_$(call handoff_grade,$(1)),%,$(1)),$(1)))
handoff_results = $(if $(filter dwe_top_revb,$(1)),$(FLOW_BUILD)/dwe_top/results/asap7/dwe_top/revb,$(if $(call handoff_grade,$(1)),$(call handoff_grade_flow,$(call handoff_grade,$(1)))/$(call handoff_design,$(1))/results/asap7/$(call handoff_design,$(1))/base,$(call flow_results,$(1))))
handoff_def = $(call handoff_results,$(1))/6_final.def
handoff_source = constraints/$(call handoff_design,$(1)).sdc
# The layout flow's partition views, and the folders of the written views
handoff_flow_views = $(if $(call handoff_grade,$(1)),$(call handoff_grade_flow,$(call handoff_grade,$(1)))/views,$(FLOW_VIEWS))
handoff_views_dir = $(if $(call handoff_grade,$(1)),$(call handoff_grade_dir,$(call handoff_grade,$(1)))/views,$(HANDOFF_VIEWS))
handoff_work_dir = $(if $(call handoff_grade,$(1)),$(call handoff_grade_dir,$(call handoff_grade,$(1)))/work,$(HANDOFF_WORK))
# A grade's constraints are read at the grade
handoff_grade_env = $(if $(call handoff_grade,$(1)),DWE_GRADE=$(call handoff_grade,$(1)) )

# The top takes the partitions by the layout flow's views of them, a
# reused partition by release 1.3's
HANDOFF_RELEASE_VIEWS = $(CURDIR)/build/flow/views
handoff_view_dir = $(if $(filter $(2),$(HANDOFF_REUSED_$(call handoff_grade,$(1)))),$(HANDOFF_RELEASE_VIEWS),$(call handoff_flow_views,$(1)))
handoff_partition_views = $(if $(filter $(HANDOFF_TOPS),$(call handoff_design,$(1))),$(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_view_dir,$(1),$(level))/$(level)$(2)))
# A grade's own macros, where the build's list lacks them
handoff_grade_macros = $(filter-out $(MACRO_LIBS),$(foreach macro,$(HANDOFF_GRADE_MACROS_$(call handoff_grade,$(1))),$(LIB_DIR)/$(macro).lib))
handoff_grade_lefs = $(foreach macro,$(HANDOFF_GRADE_MACROS_$(call handoff_grade,$(1))),$(PLATFORM_DIR)/lef/$(macro).lef)
handoff_timer_env = $(call handoff_grade_env,$(1))HANDOFF_LEFS='$(HANDOFF_LEFS) $(call handoff_grade_lefs,$(1)) $(call handoff_partition_views,$(1),.lef)' \
	HANDOFF_LIBS_SS='$(HANDOFF_LIBS_SS) $(call handoff_grade_macros,$(1)) $(call handoff_partition_views,$(1),_slow.lib)' \
	HANDOFF_LIBS_TT='$(HANDOFF_LIBS_TT) $(call handoff_grade_macros,$(1)) $(call handoff_partition_views,$(1),_typical.lib)' \
	HANDOFF_LIBS_FF='$(HANDOFF_LIBS_FF) $(call handoff_grade_macros,$(1)) $(call handoff_partition_views,$(1),_fast.lib)'

# Written form of a level's constraints for each mode and corner, resolved
# on the routed layout with the kit's extraction rules and via resistances,
# the parasitics that sign-off extracts too. One reference pin can't stand
# for the mean arrival at three corners: on the release layouts the top's
# best one was 4 ps off it at SS, so each corner gets its own file.
define handoff_written
	@echo "handoff: parasitics and written constraints of $(1)"
	@mkdir -p $(call handoff_views_dir,$(1)) $(call handoff_work_dir,$(1))/views
	@test -s $(call handoff_def,$(1)) || { echo "handoff: missing $(call handoff_def,$(1))"; exit 1; }
	@$(call handoff_timer_env,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DEF=$(call handoff_def,$(1)) \
		HANDOFF_OUT=$(call handoff_work_dir,$(1))/views/$(1).spef $(HANDOFF_TIMER) flow/handoff/extract.tcl \
		> $(call handoff_work_dir,$(1))/views/$(1).extract.log 2>&1 || { tail -5 $(call handoff_work_dir,$(1))/views/$(1).extract.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		env $(call handoff_timer_env,$(1)) HANDOFF_CORNERS=$$corner HANDOFF_MODE=$$mode \
		HANDOFF_DEF=$(call handoff_def,$(1)) \
		HANDOFF_DEF_SHA=`sha256sum $(call handoff_def,$(1)) | cut -c1-12` \
		HANDOFF_SPEF_$$corner=$(call handoff_work_dir,$(1))/views/$(1).spef \
		HANDOFF_SOURCE=$(call handoff_source,$(1)) HANDOFF_OUT=$(call handoff_views_dir,$(1))/$(1).$$mode.$$corner.sdc \
		$(HANDOFF_TIMER) flow/handoff/write_sdc.tcl > $(call handoff_work_dir,$(1))/views/$(1).$$mode.$$corner.log 2>&1 \
		|| { tail -5 $(call handoff_work_dir,$(1))/views/$(1).$$mode.$$corner.log; exit 1; }; \
		grep -h "^reference pin" $(call handoff_work_dir,$(1))/views/$(1).$$mode.$$corner.log | sed "s/^/handoff: $(1) $$mode $$corner, /"; \
	done; done
endef

# Views of a partition as they are committed under handoff/: the layout
# tool's header line comes off the LEF and Liberty, and the constraints go
# out in their written form. The partition views of the layout flow bring
# them along, so that sign-off finds them for its [[rebuilt]] entries.
define handoff_views
.PHONY: handoff-views-$(1)
handoff-views-$(1): $(FLOW_VIEWS)/$(1).lef
	mkdir -p $(HANDOFF_VIEWS)
	for view in $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib; do \
		test -s $(FLOW_VIEWS)/$$$$view || { echo "handoff: missing $(FLOW_VIEWS)/$$$$view"; exit 1; }; \
		sed '1{/generated-by:/d}' $(FLOW_VIEWS)/$$$$view > $(HANDOFF_VIEWS)/$$$$view || exit 1; \
	done
	$$(call handoff_written,$(1))

views-$(1): handoff-views-$(1)
endef

# A grade's partition views keep the design's name in the layout flow's
# folder and take the level's (dwe_lane_1100) in the hand-off's
define handoff_grade_views
.PHONY: handoff-views-$(1)
handoff-views-$(1): $(call handoff_flow_views,$(1))/$(call handoff_design,$(1)).lef
	mkdir -p $(call handoff_views_dir,$(1))
	for view in .lef _slow.lib _typical.lib _fast.lib; do \
		test -s $(call handoff_flow_views,$(1))/$(call handoff_design,$(1))$$$$view || { echo "handoff: missing $(call handoff_flow_views,$(1))/$(call handoff_design,$(1))$$$$view"; exit 1; }; \
		sed '1{/generated-by:/d}' $(call handoff_flow_views,$(1))/$(call handoff_design,$(1))$$$$view > $(call handoff_views_dir,$(1))/$(1)$$$$view || exit 1; \
	done
	$$(call handoff_written,$(1))
endef

# The flow's views step of the release writes the release's hand-off views,
# and that of a grade (make GRADE=1100 views-dwe_lane) the grade's
ifeq ($(GRADE),)
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_views,$(level))))
$(foreach level,$(HANDOFF_GRADE_PARTITIONS),$(eval $(call handoff_grade_views,$(level))))
else
$(foreach level,$(call handoff_grade_partitions,$(GRADE)),$(eval $(call handoff_grade_views,$(level)_$(GRADE))))
$(foreach level,$(call handoff_grade_partitions,$(GRADE)),$(eval views-$(level): handoff-views-$(level)_$(GRADE)))
endif

# The tops' written constraints go out with the hand-off alone, since the
# partitions' views that they are resolved with come first. Both revisions
# take constraints/dwe_top.sdc, each resolved on its own layout.
define handoff_top_views
.PHONY: handoff-views-$(1)
handoff-views-$(1):
	$$(call handoff_written,$(1))
endef

ifeq ($(GRADE),)
$(foreach top,$(HANDOFF_TOPS) $(HANDOFF_GRADE_TOPS),$(eval $(call handoff_top_views,$(top))))
else
$(eval $(call handoff_top_views,dwe_top_$(GRADE)))
endif

# Written form against source form: endpoint slacks of each level, mode
# and corner on sign-off's layout parasitics, one timer session each
HANDOFF_COMPARE_SESSIONS := $(foreach level,$(HANDOFF_PARTITIONS) $(HANDOFF_TOPS) $(HANDOFF_GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach form,source written, \
	$(HANDOFF_WORK)/compare/$(level).$(mode).$(corner).$(form).tsv))))
HANDOFF_WRITTEN ?= $(HANDOFF_VIEWS)

handoff_word = $(word $(2),$(subst ., ,$(notdir $(1))))
# A grade's written forms are those of its own hand-off folder, unless
# HANDOFF_WRITTEN names another folder for all (handoff/, the committed ones)
handoff_written_dir = $(if $(and $(call handoff_grade,$(1)),$(filter $(HANDOFF_VIEWS),$(HANDOFF_WRITTEN))),$(call handoff_views_dir,$(1)),$(HANDOFF_WRITTEN))
handoff_sdc = $(if $(filter source,$(2)),$(call handoff_source,$(1)),$(call handoff_written_dir,$(1))/$(1).$(3).$(4).sdc)

$(HANDOFF_COMPARE_SESSIONS):
	@mkdir -p $(@D)
	@echo "handoff: timing $(notdir $(@:.tsv=))"
	@$(call handoff_timer_env,$(call handoff_word,$@,1)) HANDOFF_CORNERS=$(call handoff_word,$@,3) HANDOFF_MODE=$(call handoff_word,$@,2) \
		HANDOFF_DEF=$(call handoff_def,$(call handoff_word,$@,1)) \
		HANDOFF_SPEF_$(call handoff_word,$@,3)=$(HANDOFF_SIGNOFF)/$(call handoff_word,$@,1)/parasitics/$(call handoff_word,$@,3).spef \
		HANDOFF_SDC=$(call handoff_sdc,$(call handoff_word,$@,1),$(call handoff_word,$@,4),$(call handoff_word,$@,2),$(call handoff_word,$@,3)) \
		HANDOFF_OUT=$@ $(HANDOFF_TIMER) flow/handoff/time_sdc.tcl > $(@:.tsv=.log) 2>&1 \
		|| { tail -5 $(@:.tsv=.log); exit 1; }

.PHONY: handoff handoff-check handoff-compare handoff-manifest handoff-commit

# The hand-off collects the release and the grades together, from the
# release's make: a grade's make (GRADE=) writes the grade's views alone
handoff_release_make = $(if $(GRADE),$(error the hand-off collects release 1.3 and the grades $(HANDOFF_GRADES) together: run make $@ without GRADE))

handoff-compare:
	$(handoff_release_make)
	rm -rf $(HANDOFF_WORK)/compare
	$(MAKE) --no-print-directory -j $(THREADS) $(HANDOFF_COMPARE_SESSIONS)
	$(HANDOFF_PYTHON) flow/handoff/compare.py --work $(HANDOFF_WORK)/compare \
		--tolerance $(HANDOFF_TOLERANCE_PS) --report $(HANDOFF_DIR)/sdc_comparison.txt

# Every input is looked for before anything is copied, and a missing one
# stops the hand-off. A grade's layouts, views and written views are in its
# build folder.
handoff-check:
	$(handoff_release_make)
	$(HANDOFF_PYTHON) flow/handoff/collect.py --check --flow $(FLOW_BUILD) --signoff $(HANDOFF_SIGNOFF) \
		--views $(FLOW_VIEWS) --out $(HANDOFF_DIR)$(if $(HANDOFF_GRADES), $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)=build/g$(grade)), --release-only)

# The layouts are not rebuilt here: the flow's views are taken as they
# stand (-o), so that a newer script in the checkout can't start the flow
handoff: handoff-check
	$(MAKE) --no-print-directory $(foreach level,$(HANDOFF_PARTITIONS) $(HANDOFF_GRADE_PARTITIONS),-o $(call handoff_flow_views,$(level))/$(call handoff_design,$(level)).lef) \
		$(addprefix handoff-views-,$(HANDOFF_PARTITIONS) $(HANDOFF_TOPS) $(HANDOFF_GRADE_LEVELS))
	$(HANDOFF_PYTHON) flow/handoff/collect.py --flow $(FLOW_BUILD) --signoff $(HANDOFF_SIGNOFF) \
		--views $(FLOW_VIEWS) --out $(HANDOFF_DIR)$(if $(HANDOFF_GRADES), $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)=build/g$(grade)), --release-only)
	$(MAKE) --no-print-directory handoff-compare
	$(MAKE) --no-print-directory handoff-manifest

handoff-manifest:
	$(handoff_release_make)
	$(HANDOFF_PYTHON) flow/handoff/manifest.py --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
		--runs $(HANDOFF_TABLE) $(addprefix --run ,$(HANDOFF_RUNS)) $(addprefix --commit ,$(HANDOFF_COMMIT)) \
		--out $(HANDOFF_MANIFEST)$(if $(HANDOFF_GRADES), $(addprefix --grade ,$(HANDOFF_GRADES)) $(handoff_grade_commits), --release-only)

# SHA-256 of every configuration's floorplan, pin, DEF and GDS files, and
# the difference from an earlier list (LAYOUT_HASHES_BEFORE) where given
LAYOUT_HASHES = build/handoff/layout_hashes.tsv

.PHONY: layout-hashes
layout-hashes:
	$(handoff_release_make)
	mkdir -p $(dir $(LAYOUT_HASHES))
	$(HANDOFF_PYTHON) flow/handoff/layout_hashes.py --build build --out $(LAYOUT_HASHES)
	$(if $(LAYOUT_HASHES_BEFORE),$(HANDOFF_PYTHON) flow/handoff/layout_hashes.py --compare $(LAYOUT_HASHES_BEFORE) $(LAYOUT_HASHES))

# The build's sign-off runs into the run table, named on from the last: the
# grades' too, or with HANDOFF_GRADES= those of the release alone
.PHONY: handoff-record-runs
handoff-record-runs:
	$(handoff_release_make)
	$(HANDOFF_PYTHON) flow/handoff/record_runs.py --signoff $(HANDOFF_SIGNOFF) --runs $(HANDOFF_TABLE) \
		$(addprefix --commit ,$(HANDOFF_COMMIT))$(if $(HANDOFF_GRADES), $(addprefix --grade ,$(HANDOFF_GRADES)) $(handoff_grade_commits), --release-only)

# The committed views, renewed from the last hand-off; a grade's from its
# own hand-off folder, under the level's name (handoff/dwe_lane_1100.lef)
handoff-commit:
	$(handoff_release_make)
	cp $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_VIEWS)/$(level).lef $(HANDOFF_VIEWS)/$(level)_*.lib \
		$(HANDOFF_VIEWS)/$(level).*.sdc) handoff/
	$(if $(HANDOFF_GRADE_PARTITIONS),cp $(foreach level,$(HANDOFF_GRADE_PARTITIONS),$(call handoff_views_dir,$(level))/$(level).lef \
		$(call handoff_views_dir,$(level))/$(level)_*.lib $(call handoff_views_dir,$(level))/$(level).*.sdc) handoff/)

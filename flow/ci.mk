# Lane placement and its checks for CI, in a build folder of their own

CI_FLOW_BUILD ?= $(CURDIR)/build/ci_flow
CI_OUT ?= build/ci
CI_LANE = $(CI_FLOW_BUILD)/dwe_lane/results/asap7/dwe_lane/base

# The layout targets of flow.mk, pointed at the CI folder
CI_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW_BUILD) FLOW_SYNTH=$(abspath $(SYNTH_DIR))

.PHONY: ci-place-dwe_lane ci-check-dwe_lane ci-equiv-dwe_lane ci-early-dwe_lane \
	ci-early-dwe_peak ci-early-dwe_top

# The lane's outline depends on the peak and the top, so every level is
# synthesized before the floorplan.
ci-place-dwe_lane: $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/synth.v)
	$(CI_FLOW) place-dwe_lane
	$(CI_FLOW) timer-check-dwe_lane

ci-check-dwe_lane:
	$(CI_FLOW) check-dwe_lane

ci-equiv-dwe_lane:
	$(MAKE) --no-print-directory $(CI_FLOW_BUILD)/equiv/dwe_lane/pass \
		EQ_DIR=$(CI_FLOW_BUILD)/equiv NETLIST_dwe_lane=$(CI_LANE)/3_place.v

# Early sign-off on the placed lane's DEF, and on the netlists of the levels
# that CI does not place
ci-early-dwe_lane:
	signoff run signoff/dwe_lane.toml --early $(CI_LANE)/3_place.def -j $(THREADS) \
		--out $(CI_OUT)/early_dwe_lane

ci-early-dwe_peak ci-early-dwe_top: ci-early-%: $(SYNTH_DIR)/%/synth.v
	signoff run signoff/$*.toml --early $< -j $(THREADS) --out $(CI_OUT)/early_$*

# Placed design in the timer. The flow pipes the tool through tee, so
# pipefail carries its exit status out.
TIMER_CHECKS := $(addprefix timer-check-,$(FLOW_LEVELS))
.PHONY: $(TIMER_CHECKS)
$(TIMER_CHECKS): timer-check-%:
	$(call flow_orfs,$*) run CORNERS=slow SHELL=/bin/bash '.SHELLFLAGS=-o pipefail -c' \
		RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

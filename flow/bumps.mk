# Supply bump lists of the tops, held to flow/bumps.py

BUMPS_TOPS ?= dwe_top dwe_top_revb dwe_top_1100 dwe_top_m256 dwe_top_wide
BUMPS_FLOORPLAN_dwe_top ?= build/flow/floorplan.json
BUMPS_FLOORPLAN_dwe_top_revb ?= build/flow/floorplan.json
BUMPS_FLOORPLAN_dwe_top_1100 ?= build/g1100/flow/floorplan.json
BUMPS_FLOORPLAN_dwe_top_m256 ?= build/gm256/flow/floorplan.json
BUMPS_FLOORPLAN_dwe_top_wide ?= build/gwide/flow/floorplan.json

.PHONY: bumps-check ci-bumps-check

# Every top is compared, and a missing floorplan fails like a difference
bumps-check:
	@test -n "$(strip $(BUMPS_TOPS))" || { echo "bumps-check: no top to compare"; exit 1; }
	@status=0; \
	$(foreach top,$(BUMPS_TOPS),$(FLOW_PYTHON) flow/bumps.py --check signoff/$(top).toml \
		$(or $(BUMPS_FLOORPLAN_$(top)),no-floorplan-for-$(top)) || status=1;) \
	if [ $$status -ne 0 ]; then echo "bumps-check: FAIL"; exit 1; fi; \
	echo "bumps-check: every list as flow/bumps.py writes it ($(words $(BUMPS_TOPS)) tops)"

# CI has no build folders, so each variant's floorplan is made here from
# its own synthesis of the committed sources. The derivative M256 sizes its
# lane around the release peak, so it takes the release floorplan made here.
CI_BUMPS ?= build/ci_bumps
ci_bumps_floorplan = $(MAKE) --no-print-directory GRADE=$(1) BUILD=$(CI_BUMPS)/$(2) \
	$(foreach level,$(3),synth-$(level)) flow-floorplan $(4)

ci-bumps-check: m256-src
	$(call ci_bumps_floorplan,,release,dwe_lane dwe_peak dwe_top)
	$(call ci_bumps_floorplan,1100,g1100,dwe_lane dwe_peak dwe_top)
	$(call ci_bumps_floorplan,wide,gwide,dwe_lane dwe_peak dwe_top)
	$(call ci_bumps_floorplan,m256,gm256,dwe_lane dwe_top,PEAK_FLOW_BUILD=$(CURDIR)/$(CI_BUMPS)/release/flow)
	$(MAKE) --no-print-directory GRADE= bumps-check \
		BUMPS_FLOORPLAN_dwe_top=$(CI_BUMPS)/release/flow/floorplan.json \
		BUMPS_FLOORPLAN_dwe_top_revb=$(CI_BUMPS)/release/flow/floorplan.json \
		BUMPS_FLOORPLAN_dwe_top_1100=$(CI_BUMPS)/g1100/flow/floorplan.json \
		BUMPS_FLOORPLAN_dwe_top_m256=$(CI_BUMPS)/gm256/flow/floorplan.json \
		BUMPS_FLOORPLAN_dwe_top_wide=$(CI_BUMPS)/gwide/flow/floorplan.json

# Namangan-DWE build: synthesis, layout, simulation and sign-off of the three levels

LEVELS := dwe_lane dwe_peak dwe_top

# Speed grade or derivative: none builds release 1.3 (1.0 GHz) under build/.
# GRADE=1100 builds the 1.1 GHz grade from revision B's sources under
# build/g1100, with the grade's constraints (DWE_GRADE in the SDC) and flow
# settings. GRADE=m256 builds the derivative M256 likewise under build/gm256,
# from its own sources (make m256-src: revision B's with the lane's record
# banks on one 256x256 macro each), and reuses release 1.3's hardened peak.
# GRADE=wide builds the wide derivative (a 2:1 outline, every level hardened
# again) from revision B's sources under build/gwide.
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
ifneq ($(GRADE),)
BUILD := build/g$(GRADE)
export DWE_GRADE := $(GRADE)
else
unexport DWE_GRADE
endif
BUILD ?= build
# The layout flow's own make reads the build folder from here
export DWE_BUILD = $(CURDIR)/$(BUILD)

include tools/tools.mk
include flow/synth.mk
include flow/flow.mk
include flow/ci.mk
include flow/backend.mk
include flow/eco.mk
include flow/checks.mk
include flow/handoff.mk
include flow/bumps.mk
include tb/tb.mk

.DEFAULT_GOAL := help
.PHONY: help test ci lock signoff-quick

help:
	@echo "make test             the checks that CI runs (ci)"
	@echo "make synth-LEVEL      synthesis of dwe_lane, dwe_peak or dwe_top"
	@echo "make place-LEVEL      floorplan and placement of a level"
	@echo "make equiv-LEVEL      synthesized netlist against the RTL"
	@echo "make sim-verilator    the top-level testbench on the RTL"
	@echo "make model-test       reference model unit tests"

test: ci

ci:
	@bash .ci/steps

lock:
	signoff lock

# Function checks of every level, each in its own report folder
signoff-quick:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff_quick/$$level || exit 1; \
	done

# The top's IR-drop run must load every partition with its own power
.PHONY: check-partition-power
check-partition-power:
	python3 flow/checks/check_partition_power.py --report build/signoff/dwe_top/report.json

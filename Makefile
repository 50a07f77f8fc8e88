# Namangan-DWE build: synthesis, layout, simulation and sign-off of the three levels

LEVELS := dwe_lane dwe_peak dwe_top

include tools/tools.mk
include flow/synth.mk
include flow/flow.mk
include flow/ci.mk
include flow/backend.mk
include flow/eco.mk
include flow/checks.mk
include flow/handoff.mk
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

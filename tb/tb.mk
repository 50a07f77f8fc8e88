# Reference model, generated cases and the top-level testbench

TB_BUILD ?= build/tb
TB_THREADS ?= 4
TB_RUNS ?= workload backpressure fullscale aiding corners tagerrors tagrecover resets resetwindow registers mixed
TB_PERIOD_NS ?= 1

TB_RTL_DIRS ?= rtl/common rtl/lane rtl/peak rtl/top
TB_RTL_ALL := $(sort $(foreach dir,$(TB_RTL_DIRS),$(wildcard $(dir)/*.sv)))
TB_RTL_FILES ?= $(filter %_pkg.sv,$(TB_RTL_ALL)) $(filter-out %_pkg.sv,$(TB_RTL_ALL))
TB_MODEL_FILES ?= $(sort $(wildcard tb/models/*.sv))
TB_TOP := dwe_tb
TB_FILES := tb/dwe_tb_common_pkg.sv tb/dwe_tb_pkg.sv tb/dwe_tb.sv
TB_ALL_FILES = $(TB_MODEL_FILES) $(TB_RTL_FILES) $(TB_FILES)

.PHONY: model-test cases sim-verilator sim-fourstate four-state

model-test:
	cd model && python3 -m pytest -q

cases:
	python3 model/gen_cases.py --out tests/cases

$(TB_BUILD)/files.f: $(TB_ALL_FILES)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_ALL_FILES) > $@

$(TB_BUILD)/verilator/Vdwe_tb: $(TB_BUILD)/files.f
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dwe_tb -Mdir $(TB_BUILD)/verilator -f $(TB_BUILD)/files.f

# Each run must end on BENCH PASS; the loop reports every run before failing.
sim-verilator: $(TB_BUILD)/verilator/Vdwe_tb
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/Vdwe_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/$$run.verilator.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v "^- " $(TB_BUILD)/logs/$$run.verilator.log | tail -n 1); \
	  printf '%-14s %-12s %6.2f s\n' $$run "$$result" $$(awk "BEGIN { print $$end - $$start }"); \
	  grep -h '^FIGURE' $(TB_BUILD)/logs/$$run.verilator.log || true; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

sim-fourstate: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BENCH) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/$$run.fourstate.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(tail -n 1 $(TB_BUILD)/logs/$$run.fourstate.log); \
	  printf '%-14s %-12s exit %d %6.2f s\n' $$run "$$result" $$status $$(awk "BEGIN { print $$end - $$start }"); \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Control outputs from X through reset, in the four-state simulator
FOUR_STATE_RUNS ?= $(TB_RUNS)

four-state: $(TB_BUILD)/files.f
	python3 tests/four_state.py --runs "$(FOUR_STATE_RUNS)" --logs $(TB_BUILD)/logs -- \
	  $(SIM_BENCH) +period_ns=$(TB_PERIOD_NS)

include tb/lane/lane.mk
include tb/proofs/proofs.mk

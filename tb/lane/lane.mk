# Lane testbench: one dwe_lane at its own ports, against the lane model

LANE_TB_BUILD ?= build/tb/lane
LANE_TB_RUNS ?= workload tiles fullscale extremes close resets bubbles mixed
LANE_TB_RTL_FILES ?= $(sort $(filter-out %_256x32.sv %_256x64.sv,$(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/lane/*.sv))
LANE_TB_MODEL_FILES ?= tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv
LANE_TB_FILES := tb/dwe_tb_common_pkg.sv tb/lane/dwe_lane_tb_pkg.sv tb/lane/dwe_lane_tb.sv
LANE_TB_ALL_FILES = $(LANE_TB_MODEL_FILES) $(LANE_TB_RTL_FILES) $(LANE_TB_FILES)

.PHONY: lane-cases sim-lane-verilator sim-lane-fourstate

lane-cases:
	python3 model/gen_lane_cases.py --out tests/cases/lane

cases: lane-cases

$(LANE_TB_BUILD)/files.f: $(LANE_TB_ALL_FILES)
	mkdir -p $(LANE_TB_BUILD)
	printf '%s\n' $(LANE_TB_ALL_FILES) > $@

$(LANE_TB_BUILD)/verilator/Vdwe_lane_tb: $(LANE_TB_BUILD)/files.f
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dwe_lane_tb -Mdir $(LANE_TB_BUILD)/verilator -f $(LANE_TB_BUILD)/files.f

# Same report as sim-verilator: every run, then the exit status
sim-lane-verilator: $(LANE_TB_BUILD)/verilator/Vdwe_lane_tb
	@mkdir -p $(LANE_TB_BUILD)/logs
	@failed=0; \
	for run in $(LANE_TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(LANE_TB_BUILD)/verilator/Vdwe_lane_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(LANE_TB_BUILD)/logs/$$run.verilator.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v "^- " $(LANE_TB_BUILD)/logs/$$run.verilator.log | tail -n 1); \
	  printf '%-10s %-12s %6.2f s\n' $$run "$$result" $$(awk "BEGIN { print $$end - $$start }"); \
	  grep -h '^FIGURE\|^ERROR' $(LANE_TB_BUILD)/logs/$$run.verilator.log || true; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# The simulator's bench command line, pointed at the lane's file list
sim-lane-fourstate: TB_BUILD = $(LANE_TB_BUILD)
sim-lane-fourstate: TB_TOP := dwe_lane_tb
sim-lane-fourstate: $(LANE_TB_BUILD)/files.f
	@mkdir -p $(LANE_TB_BUILD)/logs
	@failed=0; \
	for run in $(LANE_TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BENCH) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(LANE_TB_BUILD)/logs/$$run.fourstate.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(tail -n 1 $(LANE_TB_BUILD)/logs/$$run.fourstate.log); \
	  printf '%-10s %-12s exit %d %6.2f s\n' $$run "$$result" $$status $$(awk "BEGIN { print $$end - $$start }"); \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

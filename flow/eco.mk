# Revision B: a metal-only change of the routed release 1.2 top (eco/revb)
#
# The RTL and testbench of revision B are the release's own with the patches
# of eco/revb applied, in a copy under build/eco/revb/src. The change itself
# starts from the routed top that the flow builds for revision A.

ECO_BUILD = $(CURDIR)/build/eco/revb
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/revb/*.patch))
ECO_RESULTS = $(FLOW_BUILD)/dwe_top/results/asap7/dwe_top/revb
ECO_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_*_TT_*))
flow_revb = $(flow_top) FLOW_VARIANT=revb

# Scratch copies carry the make's process id, so that two makes writing the
# same sources at once don't share one
SCRATCH_ID := $(shell echo $$PPID)

# Patched sources, with the bench's cases made again from the patched model.
# Files whose content is unchanged keep their dates, so that the synthesis
# below runs again only when a patch changes the RTL.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_BUILD)/src.new.$(SCRATCH_ID)
	mkdir -p $(ECO_BUILD)/src.new.$(SCRATCH_ID)
	cp -r rtl tb model tests $(ECO_BUILD)/src.new.$(SCRATCH_ID)/
	for patch in $(ECO_PATCHES); do \
		patch -s -d $(ECO_BUILD)/src.new.$(SCRATCH_ID) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_BUILD)/src.new.$(SCRATCH_ID) && python3 model/gen_cases.py --out tests/cases > $(ECO_BUILD)/gen_cases.log 2>&1 \
		|| { tail -5 $(ECO_BUILD)/gen_cases.log; exit 1; }
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_BUILD)/src.new.$(SCRATCH_ID)/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/src.new.$(SCRATCH_ID)

# Derivative M256: revision B's sources with the patches of eco/m256 applied
# (the lane's record banks on one 256x256 macro each), in a copy under
# build/eco/m256/src. The model and the bench's cases are revision B's.
M256_BUILD = $(CURDIR)/build/eco/m256
M256_SRC = $(M256_BUILD)/src
M256_PATCHES = $(sort $(wildcard eco/m256/*.patch))

.PHONY: m256-src
m256-src: eco-src
	rm -rf $(M256_BUILD)/src.new.$(SCRATCH_ID)
	mkdir -p $(M256_BUILD)/src.new.$(SCRATCH_ID)
	cp -r $(ECO_SRC)/. $(M256_BUILD)/src.new.$(SCRATCH_ID)/
	for patch in $(M256_PATCHES); do \
		patch -s -d $(M256_BUILD)/src.new.$(SCRATCH_ID) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(M256_SRC)
	rsync -rc --delete $(M256_BUILD)/src.new.$(SCRATCH_ID)/ $(M256_SRC)/
	rm -rf $(M256_BUILD)/src.new.$(SCRATCH_ID)

# The derivative's record banks hold a whole record only at 8 states: its
# lane must elaborate at 8 and stop at 4
M256_LANE_LINT = verilator --lint-only -Wno-lint -Wno-style --top-module dwe_lane \
	$(sort $(wildcard $(M256_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(M256_SRC)/rtl/lane/*.sv)) \
	$(sort $(wildcard tb/models/*.sv))

.PHONY: m256-states
m256-states: m256-src
	$(M256_LANE_LINT) -GSTATES=8
	if $(M256_LANE_LINT) -GSTATES=4 > $(M256_BUILD)/states4.log 2>&1; then \
		echo "m256-states: the derivative's lane elaborated at STATES = 4"; exit 1; \
	fi
	grep "record banks need STATES" $(M256_BUILD)/states4.log

# Synthesis of the patched top, for sign-off's equivalence check
ECO_RTL_dwe_top = $(addprefix $(ECO_SRC)/,$(RTL_dwe_top))

.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) --no-print-directory synth-dwe_top SYNTH_DIR=$(ECO_BUILD)/synth 'RTL_dwe_top=$(ECO_RTL_dwe_top)'

# The change on the routed revision A top, then its final report and GDS
$(ECO_RESULTS)/6_1_fill.odb: $(call flow_results,dwe_top)/6_final.gds flow/dwe_top/eco_revb.tcl flow/eco_route.tcl \
		flow/eco_nets.py eco/revb/taps.py
	mkdir -p $(@D)
	cp $(call flow_results,dwe_top)/6_final.odb $(@D)/6_0_start.odb
	cp $(call flow_results,dwe_top)/6_final.sdc $(@D)/6_0_start.sdc
	python3 flow/eco_nets.py --netlist $(call flow_results,dwe_top)/6_final.v --lib $(ECO_LIBS) \
		--taps eco/revb/taps.py --out $(@D)/6_0_taps.tcl
	$(flow_revb) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/eco_revb.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_TAPS=$(@D)/6_0_taps.tcl
	test -s $@
	cp $(@D)/6_0_start.sdc $(@D)/6_1_fill.sdc

# What changed against revision A: no component, pin or grid layer may
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb flow/eco_diff.py
	rm -f $(@D)/6_final.*
	$(flow_revb) do-6_report do-gds
	python3 flow/gds_normalize.py $@
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	python3 flow/eco_diff.py --start $(call flow_results,dwe_top)/6_final.def --final $(@D)/6_final.def \
		--frozen M8 V8 M9 > $(@D)/eco_diff.txt || { tail -5 $(@D)/eco_diff.txt; rm -f $@; exit 1; }
	tail -1 $(@D)/eco_diff.txt
	test -s $@

.PHONY: eco-dwe_top
eco-dwe_top: $(ECO_RESULTS)/6_final.gds eco-synth

# The project's checks on revision B's top, with the partitions' runs
.PHONY: checks-revb
checks-revb:
	$(MAKE) -k check-scan-dwe_top check-outline check-vt check-clocks check-layers flat-timing \
		check-partition-ir CHECK_TOP=dwe_top_revb CHECK_DIR=$(BUILD)/checks/dwe_top_revb

# The long revision B run: both COUNT fields through their wrap and three
# core resets with them at 0x8000 or more, 52 million cycles on the RTL. It
# stays out of sign-off's bench, whose netlist and mutant runs repeat every
# run many times, and runs here instead.
ECO_TB_BUILD = $(ECO_BUILD)/tbsim
ECO_TB_RUNS ?= revbwrap

.PHONY: eco-wrap-test
eco-wrap-test: eco-src
	$(MAKE) --no-print-directory sim-verilator TB_BUILD=$(ECO_TB_BUILD) TB_RUNS='$(ECO_TB_RUNS)' \
		TB_RTL_DIRS='$(addprefix $(ECO_SRC)/rtl/,common lane peak top)' \
		TB_FILES='$(addprefix $(ECO_SRC)/tb/,dwe_tb_common_pkg.sv dwe_tb_pkg.sv dwe_tb.sv)' \
		TB_MODEL_FILES='$(sort $(wildcard tb/models/*.sv))'

# A listed miss, in no run list of sign-off: the run outputheld offers a
# first final-pass beat three and four edges before the take of the summary
# ahead of it. The ingress buffer takes it and the output rule holds it, so
# it reaches the east port 18 or 19 cycles after its take. The target fails
# unless the run ends on BENCH PASS.
ECO_HELD_BUILD = $(ECO_BUILD)/tbsim_held

.PHONY: eco-outputheld
eco-outputheld: eco-src
	$(MAKE) --no-print-directory sim-verilator TB_BUILD=$(ECO_HELD_BUILD) TB_RUNS=outputheld \
		TB_RTL_DIRS='$(addprefix $(ECO_SRC)/rtl/,common lane peak top)' \
		TB_FILES='$(addprefix $(ECO_SRC)/tb/,dwe_tb_common_pkg.sv dwe_tb_pkg.sv dwe_tb.sv)' \
		TB_MODEL_FILES='$(sort $(wildcard tb/models/*.sv))' \
		|| { grep -h "^outputheld phase [0-9]*: \|^ERROR" $(ECO_HELD_BUILD)/logs/outputheld.verilator.log; exit 1; }

# The long run on revision B's routed netlists: the top with its four lanes
# and peak, cell models without delays and the SRAM models. The netlists are
# copied into the run's folder first, so that a layout rebuilt during an
# hour's run can't change its inputs, and a missing one stops the run. A copy
# is made again whenever its content differs, also from an older file.
ECO_NETLIST_DIR ?= $(ECO_BUILD)/netlist
ECO_NETLIST_TOP ?= $(ECO_RESULTS)/6_final.v
ECO_NETLIST_LANE ?= $(call flow_results,dwe_lane)/6_final.v
ECO_NETLIST_PEAK ?= $(call flow_results,dwe_peak)/6_final.v
ECO_NETLIST_RUNS ?= revb revbwrap
ECO_NETLIST_SIM ?= verilator
ECO_NETLIST_SEED ?= 1
ECO_NETLIST_TIMEOUT ?= 14400
ECO_NETLIST_CELLS = $(ECO_NETLIST_DIR)/cells/asap7_cells.v
ECO_NETLIST_COPIES = $(addprefix $(ECO_NETLIST_DIR)/netlists/,dwe_lane.v dwe_peak.v dwe_top.v)
ECO_NETLIST_FILES = $(abspath $(sort $(wildcard tb/models/*.sv))) $(ECO_NETLIST_CELLS) $(ECO_NETLIST_COPIES) \
	$(addprefix $(ECO_SRC)/tb/,dwe_tb_common_pkg.sv dwe_tb_pkg.sv dwe_tb.sv)

$(ECO_NETLIST_DIR)/netlists/dwe_top.v: $(ECO_NETLIST_TOP) eco-netlist-sources
$(ECO_NETLIST_DIR)/netlists/dwe_lane.v: $(ECO_NETLIST_LANE) eco-netlist-sources
$(ECO_NETLIST_DIR)/netlists/dwe_peak.v: $(ECO_NETLIST_PEAK) eco-netlist-sources
$(ECO_NETLIST_COPIES):
	test -s $<
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

.PHONY: eco-netlist-sources
eco-netlist-sources:

$(ECO_NETLIST_CELLS): $(SLOW_CELL_LIBS)
	mkdir -p $(@D)
	$(SYNTH_MODELS) $@ > $(@D)/models.log 2>&1 || { cat $(@D)/models.log; exit 1; }

$(ECO_NETLIST_DIR)/files.f: $(ECO_NETLIST_FILES)
	printf '%s\n' $(ECO_NETLIST_FILES) > $@

# Flops start at random values in Verilator (the seed is ECO_NETLIST_SEED),
# and from X in the four-state simulator
$(ECO_NETLIST_DIR)/verilator/Vdwe_tb: $(ECO_NETLIST_DIR)/files.f
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module dwe_tb -Mdir $(@D) -f $< > $(ECO_NETLIST_DIR)/verilator.log 2>&1 \
		|| { tail -20 $(ECO_NETLIST_DIR)/verilator.log; exit 1; }

eco_netlist_bench.verilator = $(ECO_NETLIST_DIR)/verilator/Vdwe_tb +verilator+rand+reset+2 +verilator+seed+$(ECO_NETLIST_SEED)
eco_netlist_bench.fourstate = $(SIM_NETLIST_BENCH)
eco_netlist_needs.verilator = $(ECO_NETLIST_DIR)/verilator/Vdwe_tb
eco_netlist_needs.fourstate = $(ECO_NETLIST_DIR)/files.f

# Every run must end on BENCH PASS within ECO_NETLIST_TIMEOUT seconds. The
# log is line-buffered, since Verilator otherwise holds an hour's progress
# lines until the end.
.PHONY: eco-wrap-netlist eco-netlist-runs
eco-wrap-netlist: eco-src
	$(MAKE) --no-print-directory eco-netlist-runs

eco-netlist-runs: $(eco_netlist_needs.$(ECO_NETLIST_SIM))
	@test -n "$(eco_netlist_needs.$(ECO_NETLIST_SIM))" || { echo "ECO_NETLIST_SIM is verilator or fourstate"; exit 1; }
	@mkdir -p $(ECO_NETLIST_DIR)/logs
	@failed=0; \
	for run in $(ECO_NETLIST_RUNS); do \
	  log=$(ECO_NETLIST_DIR)/logs/$$run.$(ECO_NETLIST_SIM).log; \
	  start=$$(date +%s.%N); \
	  timeout $(ECO_NETLIST_TIMEOUT) stdbuf -oL $(eco_netlist_bench.$(ECO_NETLIST_SIM)) +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v "^- " $$log | tail -n 1); \
	  seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	  cycles=$$(sed -n 's/.* \([0-9]*\) cycles, stalled .*/\1/p' $$log); \
	  rate=$$(awk "BEGIN { if (\"$$cycles\" != \"\") printf \"%.0f\", \"$$cycles\" / $$seconds; else print \"-\" }"); \
	  printf '%-9s %-10s %-12s exit %-3d %8.1f s %9s cycles %6s cycles/s\n' $$run $(ECO_NETLIST_SIM) "$$result" $$status \
	    $$seconds "$${cycles:--}" "$$rate"; \
	  grep -m 1 "^ERROR" $$log || true; \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Picture of revision B's routed top
.PHONY: image-route-revb
image-route-revb: $(ECO_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(flow_revb) run \
		OPENROAD_EXE=$(shell command -v openroad) IMAGE_STAGE=6_final \
		RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=6_image
	mkdir -p doc/images
	convert $(FLOW_BUILD)/dwe_top/reports/asap7/dwe_top/revb/6_final.png -colors 16 doc/images/dwe_top_revb_route.png

# Tool commands, options and the rules that run them

THREADS ?= 4
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR ?= $(BUILD)/eq
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff

# Commands
SYNTH = gatesyn
SYNTH_REF = gatesyn ref
PNR = laypnr
# Timer sessions of the checks: one Tcl script, run to its end
PNR_TCL = $(PNR) -threads $(THREADS) -exit
# Cell models without delays for netlist simulation, into the file named last
SYNTH_MODELS = $(SYNTH) models $(addprefix --lib ,$(SLOW_CELL_LIBS)) -o
SIM = poppy sim
EQCHECK = eqcheck

include tools/sim.mk

# Slow corner: LVT first (it gives the units), then SLVT, macros last
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(foreach macro,$(SYNTH_MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells that synthesis leaves alone: the platform's own list, flops without a
# scan twin, latches, scan flops and clock gates
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

# Synthesis of one level into SYNTH_DIR/LEVEL
.SECONDEXPANSION:
$(SYNTH_DIR)/%/synth.v: $$(RTL_$$*) $$(SDC_$$*) tools/synth.tcl tools/tools.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	@echo "synthesis of $* into $(@D)"
	@DESIGN=$* SYNTH_OUT=$(@D) THREADS=$(THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL_$*)" SYNTH_SDC=$(SDC_$*) \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_PARAMETERS="$(PARAMETERS_$*)" SYNTH_RESETS="$(RESETS_$*)" SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	cp $(SDC_$*) $(@D)/
	@grep -h "\[FLOW-040\]" $(@D)/synth.log

# Equivalence of a netlist (NETLIST_LEVEL, the synthesized one by default)
# with the RTL. Scan outputs are taken off both sides and scan_en is held at
# 0. The checker refuses links and inputs beside its job, so it runs in the
# real folder with everything one folder below.
EQ_BUDGET_S ?= 7200
$(EQ_DIR)/%/pass: $$(or $$(NETLIST_$$*),$(SYNTH_DIR)/$$*/synth.v) $$(RTL_$$*) tools/tools.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH_REF) --top $* $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix -G ,$(PARAMETERS_$*)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL_$*) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	perl -0pe 's{^(module $*\s*\()(.*?)\);}{my ($$head, $$ports) = ($$1, $$2); $$ports =~ s/\s*\bscan_out\b\s*,?//; $$ports =~ s/,\s*$$//; "$$head$$ports);"}ems; s/^(\s*)output(\s.*?)\bscan_out;/$$1wire$$2scan_out;/m' $< > $(@D)/in/netlist.v
	if [ -z "$(NETLIST_$*)" ]; then cp -r $(SYNTH_DIR)/$*/stages $(@D)/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(@D)/in/ref.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(strip $(CLOCKS_$*)))]"; \
	  $(if $(word 2,$(CLOCKS_$*)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  if [ -z "$(NETLIST_$*)" ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { status=$$?; tail -20 run.log; echo "equivalence check exit $$status"; exit 1; }
	tail -3 $(@D)/run.log
	touch $@

comma := ,

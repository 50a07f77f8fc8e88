# Synthesis and equivalence of the three levels

LEVELS = dwe_lane dwe_peak dwe_top

# The speed grade synthesizes revision B's sources, as make eco-src writes
# them, and the derivative M256 its own, as make m256-src writes them
RTL_ROOT = $(if $(GRADE),build/eco/$(if $(filter m256,$(GRADE)),m256,revb)/src/)

# Macros that synthesis reads: the derivative's lane has the 256x256 record
# macro in place of the 256x128
SYNTH_MACROS = $(if $(filter m256,$(GRADE)),fakeram7_256x256,fakeram_256x128) fakeram_256x64 fakeram7_256x32

COMMON_RTL = $(wildcard $(RTL_ROOT)rtl/common/*.sv)

RTL_dwe_lane = $(COMMON_RTL) $(wildcard $(RTL_ROOT)rtl/lane/*.sv)
SDC_dwe_lane = constraints/dwe_lane.sdc
CLOCKS_dwe_lane = clk
RESETS_dwe_lane = rst_n

RTL_dwe_peak = $(COMMON_RTL) $(wildcard $(RTL_ROOT)rtl/peak/*.sv)
SDC_dwe_peak = constraints/dwe_peak.sdc
CLOCKS_dwe_peak = clk
RESETS_dwe_peak = rst_n

# The lanes and the peak are hardened apart, so the top sees their ports only
RTL_dwe_top = $(COMMON_RTL) $(wildcard $(RTL_ROOT)rtl/top/*.sv) $(RTL_ROOT)rtl/lane/dwe_lane.sv $(RTL_ROOT)rtl/peak/dwe_peak.sv
SDC_dwe_top = constraints/dwe_top.sdc
CLOCKS_dwe_top = clk clk_reg
RESETS_dwe_top = rst_n rst_reg_n
BLACKBOXES_dwe_top = dwe_lane dwe_peak

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

$(addprefix equiv-,$(LEVELS)): equiv-%: $(EQ_DIR)/%/pass

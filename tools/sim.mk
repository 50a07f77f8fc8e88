# Four-state simulator: the testbench command line of tb/tb.mk, before the
# bench's own plusargs
SIM_BENCH = $(SIM) -f $(TB_BUILD)/files.f --top $(TB_TOP) --timescale 1ns/1ps \
	--threads $(TB_THREADS) --cache $(TB_BUILD)/sim_cache

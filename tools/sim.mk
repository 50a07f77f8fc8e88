# Four-state simulator: the testbench command line of tb/tb.mk, before the
# bench's own plusargs
SIM_BENCH = $(SIM) -f $(TB_BUILD)/files.f --top $(TB_TOP) --timescale 1ns/1ps \
	--threads $(TB_THREADS) --cache $(TB_BUILD)/sim_cache

# Gate-level runs of the checks: cell models without their timing, with the
# file list and the top filled in by the caller ({files}, {top})
SIM_GATES = $(SIM) -nospecify --timescale 1ns/1ps --threads $(THREADS) -f {files} --top {top}

# Long bench runs on revision B's netlists (make eco-wrap-netlist
# ECO_NETLIST_SIM=fourstate). One thread: two and four were no faster on
# revb (22 s on 1 or 2 threads, 25 s on 4).
SIM_NETLIST_BENCH = $(SIM) -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
	--cache $(ECO_NETLIST_DIR)/sim_cache -f $(ECO_NETLIST_DIR)/files.f --top $(TB_TOP)

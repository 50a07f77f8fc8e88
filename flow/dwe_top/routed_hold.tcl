# Hold repaired on extracted wires once the latency ECO has set the
# partitions' clock pins and the top's register tree, at both corners.
#
# The ECO moves the clock pins after the last repair of the routed top: on
# a trial build it left eg_ready into the peak 18 ps short of hold at the
# fast corner (runs/hold_recovery.rst). The release 1.1 top had hold buffers
# well beyond its margin on such paths, which hid this.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_latency_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

remove_fillers
source $::env(ROUTED_TIMING_TCL)
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_routed_hold.odb

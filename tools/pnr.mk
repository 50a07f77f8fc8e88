# Place and route runs the OpenROAD flow's steps in laypnr
export OPENROAD_EXE = /usr/local/bin/laypnr

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# 25 ps keeps the registers at the ports well inside sign-off's 5% of the
# period.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25

# The flow's hold repair (flow/hold_repair.tcl) pads only the ends that miss
# its margin: by default laypnr's repair also pads ends that meet it. On the
# release 1.1 lane after its tree, with the hold cells, that took 1,301
# buffers where this option took 1,089 (make hold-rerepair-dwe_lane,
# runs/hold_recovery.rst)
export HOLD_REPAIR_ARGS = -hold_missed_only

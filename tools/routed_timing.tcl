# Hold repaired once more on extracted wires after detailed routing, with
# the routes mended where cells were added.
#
# Repair at global routing aims at estimated wires. In the congested peak
# sign-off read the worst hold 5 ps under the flow's own figure, and 6 ps
# here leaves the partitions 4 to 6 ps at sign-off.
#
# Only the ends that miss the margin get buffers: padding the ends that meet
# it as well took 488 hold buffers for the 4 ends under 6 ps on a lane
# (runs/hold_recovery.rst).
repair_routed_timing -hold_margin 6 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

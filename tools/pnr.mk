# Place and route runs the OpenROAD flow's steps in laypnr
export OPENROAD_EXE = /usr/local/bin/laypnr

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# 25 ps keeps the registers at the ports well inside sign-off's 5% of the
# period.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25

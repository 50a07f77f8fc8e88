# Repair on the global routes, in place of the stock step's own
# (SKIP_INCREMENTAL_REPAIR): slew and load, then setup, each as the stock
# step has them, then hold apart, with the hold cells and no padding beyond
# the margin (hold_repair.tcl). The stock step repaired setup and hold in one
# call with buffers alone, and on the release 1.1 lane padded 249 ends that
# met hold within the margin with 836 buffers.

source [file join [file dirname [info script]] hold_repair.tcl]

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
hold_repair $::env(HOLD_SLACK_MARGIN) {estimate_parasitics -global_routing}
global_route -start_incremental
detailed_placement
# The stock step's report names; a report is written only where overflow is
# left
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

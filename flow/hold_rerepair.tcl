# Trial: hold repaired again on a level's database after the tree, with its
# hold buffers taken out first, to compare ways of repairing on the same
# placement and tree (runs/hold_recovery.rst). Writes nothing back.
#
# HOLD_RERUN_CELLS  buffers (the flow's list of cells) or hold (HB1xp67 to
#                   HB4xp67 allowed as well)
# HOLD_RERUN_MISSED 1 pads only the ends that miss the margin, with the
#                   options of HOLD_REPAIR_ARGS
# HOLD_RERUN_TRIM   1 takes buffers beyond the margin out again
# HOLD_RERUN_MARGIN the margin, ps (the level's HOLD_SLACK_MARGIN)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set margin $::env(HOLD_RERUN_MARGIN)

set before [llength [get_cells -quiet hold*]]
remove_buffers [get_cells hold*]
estimate_parasitics -placement
with_output_to_variable worst {report_worst_slack -min -digits 1}
puts "hold rerepair: $before hold buffers taken out, worst hold [lindex $worst end] ps"

if {$::env(HOLD_RERUN_CELLS) eq "hold"} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
set options {}
if {$::env(HOLD_RERUN_MISSED)} {
  set options $::env(HOLD_REPAIR_ARGS)
}
repair_timing -hold -hold_margin $margin {*}$options
set repaired [llength [get_cells -quiet hold*]]
if {$::env(HOLD_RERUN_TRIM)} {
  source [file join [file dirname [info script]] hold_repair.tcl]
  hold_trim $margin {estimate_parasitics -placement}
}
set cells [dict create]
foreach cell [get_cells -quiet hold*] {
  dict incr cells [get_property [get_property $cell liberty_cell] name]
}
with_output_to_variable worst {report_worst_slack -min -digits 2}
puts "hold rerepair: cells $::env(HOLD_RERUN_CELLS), missed only $::env(HOLD_RERUN_MISSED),\
  trim $::env(HOLD_RERUN_TRIM): $repaired after repair, [llength [get_cells -quiet hold*]] in the end,\
  worst hold [lindex $worst end] ps"
puts "hold rerepair: cells used $cells"

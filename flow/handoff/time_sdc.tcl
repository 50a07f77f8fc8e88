# Endpoint slacks of a level in one mode and corner under one form of its
# constraints, for the comparison of the written form with the source form

source [file join [file dirname [info script]] load_level.tcl]

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Effective period of every clock, by which the comparison sees the grade
# that the constraints were read at (DWE_GRADE for the source form)
set handle [open $::env(HANDOFF_OUT).periods w]
foreach clock [all_clocks] {
  puts $handle "[get_name $clock] [get_property $clock period]"
  puts "clock [get_name $clock] period [get_property $clock period]"
}
close $handle

# Timed once before the endpoints are listed, which drops the pins that
# case analysis holds constant
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]

set handle [open $::env(HANDOFF_OUT).tmp w]
puts $handle "endpoint\tsetup_ps\thold_ps"
set rows [lmap pin [sta::endpoints] {
  list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]
}]
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row \t]
}
close $handle
file rename -force $::env(HANDOFF_OUT).tmp $::env(HANDOFF_OUT)
puts "worst setup [sta::format_time $worst_setup 3] ps, hold [sta::format_time $worst_hold 3] ps"

# Lane pins of the derivative M256, all on the north edge that faces the bus
# spine, over the one logic region between the two record macros: cells in
# over its west third, clock, reset and scan over the middle, results out
# over its east third, in the same west-to-east order as release 1.3's lane
source [file join [file dirname [info script]] .. pin_helpers.tcl]

lassign [outlines fakeram7_256x256] ram0 ram1
set region_west [lindex $ram0 2]
set region_east [lindex $ram1 0]
set third [expr {($region_east - $region_west) / 3.0}]
set west [list $region_west [expr {$region_west + $third}]]
set middle [list [expr {$region_west + $third}] [expr {$region_east - $third}]]
set east [list [expr {$region_east - $third}] $region_east]
lane_pins $west $middle $east

# Lane pins, all on the north edge that faces the bus spine
source [file join [file dirname [info script]] .. pin_helpers.tcl]

# Logic regions between the macros of each record half: cells come in from
# the west station above the first half, results leave for the peak above
# the second, and clock, reset and scan cross over the back-to-back macros
lassign [outlines fakeram_256x128] ram0 ram1 ram2 ram3
set west [list [lindex $ram0 2] [lindex $ram1 0]]
set middle [list [lindex $ram1 0] [lindex $ram2 2]]
set east [list [lindex $ram2 2] [lindex $ram3 0]]
lane_pins $west $middle $east

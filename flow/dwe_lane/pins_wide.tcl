# Lane pins of the one-row arrangement, all on the north edge over the logic
# region, which faces the bus strip
source [file join [file dirname [info script]] .. pin_helpers.tcl]

# Logic region between the west and east macro columns, in thirds, the
# outer two reaching 8 um over the macros
lassign [outlines fakeram_256x128] west_south west_north east_south east_north
set west [lindex $west_south 2]
set east [lindex $east_south 0]
set third [expr {($east - $west) / 3.0}]
lane_pins [list [expr {$west - 8}] [expr {$west + $third}]] \
  [list [expr {$west + $third}] [expr {$east - $third}]] \
  [list [expr {$east - $third}] [expr {$east + 8}]]

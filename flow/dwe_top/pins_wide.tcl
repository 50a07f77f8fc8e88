# Top pins of the one-row arrangement: ingress west, egress east, register
# port, clocks and scan north over the bus strip
source [file join [file dirname [info script]] .. pin_helpers.tcl]

top_data_pins

# Clocks and resets above the clock root, over the channel between lanes 1
# and 2
set lanes [outlines dwe_lane]
set channel [list [expr {[lindex $lanes 1 2] - 8}] [expr {[lindex $lanes 2 0] + 8}]]
set_io_pin_constraint -pin_names {clk rst_n clk_reg rst_reg_n} \
  -region top:[join $channel -] -group -order

# Scan ports along the north edge over the lanes and the peak, each near
# the chain that it serves: the south edge has no rows east of the west
# strip, so a chain run there from a partition's north pins crossed the die
set peak [lindex [outlines dwe_peak] 0]
set_io_pin_constraint -pin_names [bus scan_en scan_in scan_out] \
  -region top:[lindex $lanes 0 0]-[lindex $peak 2]

# Top pins: ingress west, egress east, register port and clocks north, scan south
source [file join [file dirname [info script]] .. pin_helpers.tcl]

top_data_pins

# Clocks and resets over the channel between the lane columns
set lanes [outlines dwe_lane]
set channel [list [lindex $lanes 0 2] [lindex $lanes 3 0]]
set_io_pin_constraint -pin_names {clk rst_n clk_reg rst_reg_n} \
  -region top:[join $channel -] -group -order

# Scan ports under the west strip and the first lane column
set_io_pin_constraint -pin_names [bus scan_en scan_in scan_out] \
  -region bottom:2-[lindex $lanes 0 2] -group -order

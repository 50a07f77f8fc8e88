# Top pins of the one-row arrangement: ingress west, egress east, register
# port, clocks and scan north over the bus strip
source [file join [file dirname [info script]] .. pin_helpers.tcl]

lassign [die_size] width height
set middle [expr {$height / 2}]

# Ingress and egress at mid-height, where the west strip and the peak take them
set_io_pin_constraint -pin_names [bus ig_valid ig_ready ig_tag ig_data] \
  -region left:[expr {$middle - 24}]-[expr {$middle + 24}] -group -order
set_io_pin_constraint -pin_names [bus eg_valid eg_ready eg_last eg_kind eg_data] \
  -region right:[expr {$middle - 40}]-[expr {$middle + 40}] -group -order

# Register port above the west strip, which ends at the aiding table
set table [lindex [outlines fakeram_256x64] 0]
set_io_pin_constraint \
  -pin_names [bus reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata] \
  -region top:2-[lindex $table 2] -group -order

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

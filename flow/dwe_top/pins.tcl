# Top pins: ingress west, egress east, register port and clocks north, scan south
source [file join [file dirname [info script]] .. pin_helpers.tcl]

lassign [die_size] width height
set middle [expr {$height / 2}]

# Ingress and egress at the height of the bus spine
set_io_pin_constraint -pin_names [bus ig_valid ig_ready ig_tag ig_data] \
  -region left:[expr {$middle - 24}]-[expr {$middle + 24}] -group -order
set_io_pin_constraint -pin_names [bus eg_valid eg_ready eg_last eg_kind eg_data] \
  -region right:[expr {$middle - 40}]-[expr {$middle + 40}] -group -order

# Register port above the west strip, which ends at the aiding table
set table [lindex [outlines fakeram_256x64] 0]
set_io_pin_constraint \
  -pin_names [bus reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata] \
  -region top:2-[lindex $table 2] -group -order

# Clocks and resets over the channel between the lane columns
set lanes [outlines dwe_lane]
set channel [list [lindex $lanes 0 2] [lindex $lanes 3 0]]
set_io_pin_constraint -pin_names {clk rst_n clk_reg rst_reg_n} \
  -region top:[join $channel -] -group -order

# Scan ports under the west strip and the first lane column
set_io_pin_constraint -pin_names [bus scan_en scan_in scan_out] \
  -region bottom:2-[lindex $lanes 0 2] -group -order

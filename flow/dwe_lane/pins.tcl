# Lane pins, all on the north edge that faces the bus spine
source [file join [file dirname [info script]] .. pin_helpers.tcl]

# Logic regions between the macros of each record half
lassign [outlines fakeram_256x128] ram0 ram1 ram2 ram3
set west [list [lindex $ram0 2] [lindex $ram1 0]]
set middle [list [lindex $ram1 0] [lindex $ram2 2]]
set east [list [lindex $ram2 2] [lindex $ram3 0]]

# Cells come in from the west station above the first half
set inputs [bus cell_valid cell_first cell_final cell_close cell_known cell_bit \
  cell_beat cell_i cell_q]
set_io_pin_constraint -pin_names $inputs -region top:[join $west -] -group -order

# Results leave for the peak above the second half
set outputs [bus res_valid res_close res_beat res_state res_metric res_i res_q]
set_io_pin_constraint -pin_names $outputs -region top:[join $east -] -group -order

# Clock, reset and scan over the back-to-back macros
set control [bus clk rst_n scan_en scan_in scan_out]
set_io_pin_constraint -pin_names $control -region top:[join $middle -] -group -order

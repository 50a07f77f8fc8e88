# Lane pins of the one-row arrangement, all on the north edge over the logic
# region, which faces the bus strip
source [file join [file dirname [info script]] .. pin_helpers.tcl]

# Logic region between the west and east macro columns
lassign [outlines fakeram_256x128] west_south west_north east_south east_north
set west [lindex $west_south 2]
set east [lindex $east_south 0]
set third [expr {($east - $west) / 3.0}]

# Cells come in over the west third, results leave over the east third
set inputs [bus cell_valid cell_first cell_final cell_close cell_known cell_bit \
  cell_beat cell_i cell_q]
set_io_pin_constraint -pin_names $inputs \
  -region top:[expr {$west - 8}]-[expr {$west + $third}] -group -order

set outputs [bus res_valid res_close res_beat res_state res_metric res_i res_q]
set_io_pin_constraint -pin_names $outputs \
  -region top:[expr {$east - $third}]-[expr {$east + 8}] -group -order

# Clock, reset and scan in the middle
set control [bus clk rst_n scan_en scan_in scan_out]
set_io_pin_constraint -pin_names $control \
  -region top:[expr {$west + $third}]-[expr {$east - $third}] -group -order

# Peak pins: lane results and control on the west edge at the spine, egress
# on the east edge across from them
source [file join [file dirname [info script]] .. pin_helpers.tcl]

lassign [die_size] width height
set middle [expr {$height / 2}]

# Lane results in lane order, lanes 0 and 1 below the spine
set results [bus res_valid res_close res_beat]
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {name bits} {res_metric 16 res_state 3 res_i 16 res_q 16} {
    for {set bit [expr {$lane * $bits}]} {$bit < ($lane + 1) * $bits} {incr bit} {
      lappend results "$name\[$bit\]"
    }
  }
}
set_io_pin_constraint -pin_names $results \
  -region left:[expr {$middle - 24}]-[expr {$middle + 24}] -group -order

# Tile control from the sequencer, status back to it
set control [bus clk rst_n scan_en scan_in scan_out ctl_tile ctl_last ctl_satellite \
  ctl_failed ctl_error ctl_error_symbol ctl_error_beat sts_done sts_failed]
set_io_pin_constraint -pin_names $control \
  -region left:[expr {$middle + 24}]-[expr {$middle + 48}] -group -order

# Egress in the top's order, within the stretch of the top's own egress pins
# and clear of the map's pocket
set low [expr {$middle - 40}]
foreach map [outlines fakeram7_256x32] {
  set low [expr {max($low, [lindex $map 3] + 2)}]
}
set_io_pin_constraint -pin_names [bus eg_valid eg_ready eg_last eg_kind eg_data] \
  -region right:$low-[expr {$middle + 40}] -group -order

# Top clock root at the die centre, fed from the clk port on the north edge,
# with the SRAM and the partitions off the net while the tree is built

source [file join [file dirname [info script]] .. sram_clock_detach.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Root buffer at the die centre. The port above the channel between the
# lane columns has no rows near it, so its wire runs down to this buffer.
set die [$block getDieArea]
set centre [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yCenter] / double($dbu)}]]
# With the lanes in one row the die centre lies inside a lane: the
# floorplan puts the root in the bus strip above them instead
if {[info exists ::env(CLOCK_ROOT)]} {
  set centre $::env(CLOCK_ROOT)
}
set root [insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L -location $centre \
  -buffer_name clk_centre -net_name clk_centre]
set_dont_touch $root

set ::clock_root [get_full_name $root]
puts "top clock: root $::clock_root at $centre"

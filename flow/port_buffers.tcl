# Outputs whose driver stands far from the pin get a buffer at the pin, run
# before global routing.
#
# The placer pulls port buffers towards their logic. In the peak the egress
# port buffers stood by the map macros, 90 um from their pins, and the view
# written for the top gave those pins 30 fF of their own and 340 ps of slew
# before any load outside.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach 20.0

set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    continue
  }
  set pin [$bterm getBBox]
  set px [expr {[$pin xCenter] / double($dbu)}]
  set py [expr {[$pin yCenter] / double($dbu)}]
  set box [$driver getBBox]
  set gap [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / double($dbu)}]
  if {$gap <= $reach} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $px $py] \
    -buffer_name port_buffer -net_name port_net
  incr added
}

if {$added > 0} {
  global_connect
  detailed_placement
}
puts "port buffers: $added outputs buffered at their pins"

# After global placement: guides released, and every input port buffered

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Placement guides off, so that the cells that repair and the clock tree add
# may go anywhere
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "place guide: [$region getName] released"
  odb::dbRegion_destroy $region
}

# Timing-driven placement can take the port buffer off an input (eg_ready in
# one run, res_i[43] in another), and sign-off wants one on every input. It
# goes back at the pin.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[lsearch -exact [lmap load $loads {$load isClocked}] 1] >= 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL \
    -location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]] \
    -buffer_name input_buffer -net_name input_net
  incr added
}
puts "input buffers: $added inputs buffered at their pins"

# Spare cells, as at the other levels
source [file join [file dirname [info script]] .. spares.tcl]

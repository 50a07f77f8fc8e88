# Hold buffers of a routed level by the path that each one repairs
#
# Every cell that hold repair added (named hold<n>) is put in a class by the
# worst early path through its output at each corner: the path's startpoint
# and endpoint decide the class, the path's end pin the mode that asks for
# it (scan input: shift; any other: func), and the corner with the smaller
# slack is the one that binds it now. A buffer that no timed path passes,
# or whose path fits no class, fails the run.
#
# Run in the flow's environment (make hold-classes-LEVEL); writes
# HOLD_CLASSES_OUT (a table) and HOLD_CLASSES_OUT.csv (one row a buffer).

if {![info exists ::hold_classes_loaded]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_final.odb 6_final.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

set ::hold_corners {fast slow}

proc pin_master {pin} {
  set inst [get_property $pin instance]
  return [get_property [get_property $inst liberty_cell] name]
}

proc pin_port {pin} {
  # Liberty pin name without a bus index
  set name [get_property [get_property $pin liberty_port] name]
  regsub {\[\d+\]$} $name {} name
  return $name
}

# Port group: a bus or a name, cut to its first word (cell_valid -> cell_*)
proc port_group {name} {
  regsub {\[\d+\]$} $name {} name
  if {[regexp {^(scan_in|scan_out|scan_en|rst_n|rst_reg_n|clk|clk_reg)$} $name]} {
    return $name
  }
  if {[regexp {^([a-z]+)_} $name -> head]} {
    return "${head}_*"
  }
  return $name
}

proc is_sram {master} {
  return [string match fakeram* $master]
}

proc is_partition {master} {
  return [expr {$master in {dwe_lane dwe_peak}}]
}

# Class of an early path from its start and end pins
proc path_class {start end} {
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  if {$start_port && [get_full_name $start] in {scan_in scan_en} || \
      $start_port && [string match {scan_in\[*} [get_full_name $start]]} {
    return [list "scan input port [port_group [get_full_name $start]]" shift]
  }
  if {$start_port} {
    return [list "input port [port_group [get_full_name $start]]" func]
  }
  set end_master [expr {$end_port ? "" : [pin_master $end]}]
  set start_master [pin_master $start]
  if {$end_port} {
    set group [port_group [get_full_name $end]]
    if {[string match scan_out* $group]} {
      return [list "scan output port $group" shift]
    }
    return [list "output port $group" func]
  }
  if {[is_sram $end_master]} {
    switch -- [pin_port $end] {
      addr_in { return [list "flop to SRAM address" func] }
      wd_in { return [list "flop to SRAM write data" func] }
      we_in - ce_in { return [list "flop to SRAM enable" func] }
    }
    return {}
  }
  if {[is_sram $start_master]} {
    return [list "SRAM read data to flop" func]
  }
  if {[is_partition $end_master]} {
    set group [port_group [pin_port $end]]
    if {[is_partition $start_master]} {
      return [list "partition to partition input $end_master $group" func]
    }
    set mode [expr {[string match scan_* $group] ? "shift" : "func"}]
    return [list "flop to partition input $end_master $group" $mode]
  }
  if {[is_partition $start_master]} {
    set group [port_group [pin_port $start]]
    set mode [expr {[string match scan_* $group] ? "shift" : "func"}]
    return [list "partition output $start_master $group to flop" $mode]
  }
  # A register's path starts at its clock pin or, as this timer gives it,
  # at its output
  if {![get_property [get_property $start instance] is_sequential]} {
    return {}
  }
  set end_pin [pin_port $end]
  if {[string match SDF* $end_master] && $end_pin eq "SI"} {
    return [list "scan shift (flop to scan input)" shift]
  }
  if {[string match SDF* $end_master] && $end_pin eq "SE"} {
    return [list "scan enable" shift]
  }
  if {[string match ICG* $end_master]} {
    return [list "flop to clock gate enable" func]
  }
  if {[string match *DFF* $end_master] || [string match SDF* $end_master]} {
    return [list "register to register" func]
  }
  return {}
}

set block [ord::get_db_block]
set rows {}
set failed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend failed "$name: no driven net"
    continue
  }
  set pin [get_pins $name/[[$output getMTerm] getName]]
  set slacks {}
  set worst ""
  foreach corner $::hold_corners {
    set end [find_timing_paths -through $pin -path_delay min -corner $corner]
    if {$end eq ""} {
      lappend slacks none
      continue
    }
    set slack [get_property $end slack]
    lappend slacks [format %.1f $slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $corner $slack $end]
    }
  }
  if {$worst eq ""} {
    lappend failed "$name: no timed path passes it"
    continue
  }
  lassign $worst corner slack end
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set class [path_class $start $finish]
  if {$class eq ""} {
    lappend failed "$name: no class for [get_full_name $start] to [get_full_name $finish]"
    continue
  }
  lassign $class kind mode
  lappend rows [list $name [[$inst getMaster] getName] $kind $mode $corner {*}$slacks \
    [get_full_name $start] [get_full_name $finish]]
}

# Table: buffers, mode, binding corner, cell area and early slack per class
set out $::env(HOLD_CLASSES_OUT)
set csv [open $out.csv w]
puts $csv "buffer,cell,class,mode,binding_corner,slack_[join $::hold_corners ,slack_],start,end"
set stats [dict create]
foreach row $rows {
  puts $csv [join [lmap field $row {string map {, ;} $field}] ,]
  lassign $row name master kind mode corner
  set slack [lindex $row [expr {5 + [lsearch $::hold_corners $corner]}]]
  dict lappend stats [list $kind $mode] [list $corner $slack $master]
}
close $csv

set lib_area [dict create]
set table [open $out w]
set level [$block getName]
puts $table "Hold buffers of $level by class: [llength $rows] classified, [llength $failed] not"
puts $table [format "%-52s %-5s %6s %6s %6s %8s %8s %8s" class mode buffers fast slow area_um2 min_ps median_ps]
set total_area 0.0
set order {}
dict for {key items} $stats {
  lappend order [list [llength $items] $key]
}
foreach pair [lsort -integer -decreasing -index 0 $order] {
  set key [lindex $pair 1]
  lassign $key kind mode
  set items [dict get $stats $key]
  set fast 0
  set slow 0
  set area 0.0
  set values {}
  foreach item $items {
    lassign $item corner slack master
    if {$corner eq "fast"} { incr fast } else { incr slow }
    if {![dict exists $lib_area $master]} {
      set m [[ord::get_db] findMaster $master]
      set dbu [$::block getDbUnitsPerMicron]
      dict set lib_area $master [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
    }
    set area [expr {$area + [dict get $lib_area $master]}]
    lappend values $slack
  }
  set values [lsort -real $values]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set total_area [expr {$total_area + $area}]
  puts $table [format "%-52s %-5s %6d %6d %6d %8.1f %8.1f %8.1f" $kind $mode [llength $items] \
    $fast $slow $area [lindex $values 0] $median]
}
puts $table [format "%-52s %-5s %6d %6s %6s %8.1f" total "" [llength $rows] "" "" $total_area]
foreach failure $failed {
  puts $table "FAIL  $failure"
}
close $table
puts [exec cat $out]
if {[llength $failed]} {
  error "hold classes: [llength $failed] hold buffers fit no class"
}
puts "hold classes: every hold buffer has a class"

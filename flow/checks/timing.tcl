# One mode at one corner, flat where the partitions' netlists are given

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Parasitics of the top, then of each partition instance
foreach {instance spef} $::env(CHECK_SPEFS) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Constraints after the parasitics, so that the budgets count from the
# routed tree's mean arrival
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::SIGNOFF_CORNER $::env(CHECK_CORNER)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Every SRAM has only a typical view. The top's file derates its own macro,
# and the partitions' files theirs, so flat the partitions' need it here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

set out $::env(CHECK_OUT)

# Effective period of every clock, by which the checks see the grade that
# the constraints were read at (DWE_GRADE)
set periods [open $out.periods w]
foreach clock [all_clocks] {
  puts $periods "[get_name $clock] [get_property $clock period]"
  puts "clock [get_name $clock] period [get_property $clock period]"
}
close $periods

# Whole design
set summary [open $out.summary w]
foreach {name command} {
  setup_wns {report_worst_slack -max -digits 3}
  setup_tns {report_tns -max -digits 3}
  hold_wns {report_worst_slack -min -digits 3}
  hold_tns {report_tns -min -digits 3}
} {
  with_output_to_variable text $command
  puts $summary "$name [lindex $text end]"
}
close $summary

# Worst slack through each port group of each instance. Ports of the top
# itself are named without an instance.
proc group_slack {pins side} {
  with_output_to_variable text \
    [list report_checks -through $pins -path_delay $side -format slack_only -digits 3]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set groups [open $out.groups w]
if {[info exists ::env(CHECK_GROUPS)]} {
  foreach {instance pattern} $::env(CHECK_GROUPS) {
    if {$instance eq "-"} {
      set pins [get_ports $pattern]
    } else {
      set pins [get_pins $instance/$pattern]
    }
    set count [llength $pins]
    set setup [group_slack $pins max]
    set hold [group_slack $pins min]
    puts $groups "$instance $pattern $count [expr {$setup eq "" ? "none" : $setup}] [expr {$hold eq "" ? "none" : $hold}]"
  }
}
close $groups

# Worst slack through each port of the named instances, a bus's bits
# together, the clock and scan_en left out
set ports [open $out.ports w]
if {[info exists ::env(CHECK_PORT_INSTANCES)]} {
  foreach instance $::env(CHECK_PORT_INSTANCES) {
    set by_port [dict create]
    foreach pin [get_pins $instance/*] {
      set port [regsub {\[[0-9]+\]$} [string range [get_full_name $pin] [string length $instance/] end] ""]
      if {$port ni {clk scan_en}} {
        dict lappend by_port $port $pin
      }
    }
    foreach port [lsort [dict keys $by_port]] {
      set pins [dict get $by_port $port]
      set setup [group_slack $pins max]
      set hold [group_slack $pins min]
      puts $ports "$instance $port [llength $pins] [expr {$setup eq "" ? "none" : $setup}] [expr {$hold eq "" ? "none" : $hold}]"
    }
  }
}
close $ports

# Clock arrivals, early and late, at every register of each clock and at
# the named pins
set clocks [open $out.clocks w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $clocks "register $name [get_full_name $pin] $cell [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  foreach source [get_property $clock sources] {
    puts $clocks "port $name [get_full_name $source] - [get_property $source arrival_min_rise] [get_property $source arrival_max_rise]"
  }
}
if {[info exists ::env(CHECK_CLOCK_PINS)]} {
  foreach name $::env(CHECK_CLOCK_PINS) {
    set pin [get_pins $name]
    puts $clocks "pin - $name - [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
}
close $clocks

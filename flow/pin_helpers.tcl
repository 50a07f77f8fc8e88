# Port lists and macro outlines for the pin scripts

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc bus {args} {
  set names {}
  foreach name $args {
    lappend names {*}[ports $name] {*}[ports "$name\\\[*"]
  }
  return $names
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Outlines {x1 y1 x2 y2} of the instances of a master, sorted by x, then y
proc outlines {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 $boxes]]
}

proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die dx]] [microns [$die dy]]]
}

# Top data ports: ingress west and egress east at mid-height, register port
# north above the west strip, which ends at the aiding table
proc top_data_pins {} {
  lassign [die_size] width height
  set middle [expr {$height / 2}]
  set_io_pin_constraint -pin_names [bus ig_valid ig_ready ig_tag ig_data] \
    -region left:[expr {$middle - 24}]-[expr {$middle + 24}] -group -order
  set_io_pin_constraint -pin_names [bus eg_valid eg_ready eg_last eg_kind eg_data] \
    -region right:[expr {$middle - 40}]-[expr {$middle + 40}] -group -order

  set table [lindex [outlines fakeram_256x64] 0]
  set_io_pin_constraint \
    -pin_names [bus reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata] \
    -region top:2-[lindex $table 2] -group -order
}

# Lane ports on the north edge: cells in over the west span, results out
# over the east span, clock, reset and scan over the middle one
proc lane_pins {west middle east} {
  set inputs [bus cell_valid cell_first cell_final cell_close cell_known cell_bit \
    cell_beat cell_i cell_q]
  set_io_pin_constraint -pin_names $inputs -region top:[join $west -] -group -order

  set outputs [bus res_valid res_close res_beat res_state res_metric res_i res_q]
  set_io_pin_constraint -pin_names $outputs -region top:[join $east -] -group -order

  set control [bus clk rst_n scan_en scan_in scan_out]
  set_io_pin_constraint -pin_names $control -region top:[join $middle -] -group -order
}

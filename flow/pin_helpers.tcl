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

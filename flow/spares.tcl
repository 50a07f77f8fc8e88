# Spare cells for metal-only changes, run after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) eq ""} {
  error "spares: SPARE_CELLS is not set for $::env(DESIGN_NAME)"
}

# One group a grid point: two inverters, NAND, NOR, a 2:1 select and a scan
# flop, all held by one tie-low cell. ASAP7 has no mux, so the select is an
# AO22 whose second select comes from one of the group's inverters.
set group_cells {
  inv0 INVx2_ASAP7_75t_L
  inv1 INVx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L
  select AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group_size [expr {[llength $group_cells] / 2 + 1}]
set group_width [$tie_master getWidth]
foreach {role master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set group_width [expr {$group_width + [$master getWidth]}]
}
set half_width [expr {$group_width / 2.0 / $dbu}]
set groups [expr {max(1, round($::env(SPARE_CELLS) / double($group_size)))}]

# Keep-outs: macros and the blockages that hold their halos
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
set keepouts {}
foreach box $boxes {
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# A point is free when its group, centred on it, clears every keep-out
proc free_points {columns rows core keepouts margin} {
  lassign $core x0 y0 width height
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
      set free 1
      foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom && $y < $top} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Grid of near-square cells with the fewest free points that still hold
# every group
set core_box [list $core_x0 $core_y0 $core_w $core_h]
set points {}
set grid {}
set limit [expr {int(4 * sqrt($groups)) + 4}]
for {set columns 1} {$columns <= $limit} {incr columns} {
  for {set rows 1} {$rows <= $limit} {incr rows} {
    set aspect [expr {($core_w / $columns) / ($core_h / $rows)}]
    if {$aspect < 0.5 || $aspect > 2.0 || $columns * $rows < $groups} {
      continue
    }
    set found [free_points $columns $rows $core_box $keepouts $half_width]
    if {[llength $found] < $groups} {
      continue
    }
    if {$points eq {} || [llength $found] < [llength $points]} {
      set points $found
      set grid "$columns x $rows"
      set cell_w [expr {$core_w / $columns}]
      set cell_h [expr {$core_h / $rows}]
    }
    break
  }
}
if {$points eq {}} {
  error "spares: no grid holds $groups groups outside the macros"
}

# An even subset when the grid gave more points than groups
set chosen {}
for {set k 0} {$k < $groups} {incr k} {
  lappend chosen [lindex $points [expr {int(($k + 0.5) * [llength $points] / $groups)}]]
}

# With SPARE_CLEAR_OF_WIRING set, each group moves within its grid cell to
# the spot with the least wiring that global placement asks for there, judged
# from the boxes of the nets (RUDY). On the peak the plain grid put groups in
# the list's busiest rows, where the cells that a group pushes aside cost the
# last vertical tracks.
if {[info exists ::env(SPARE_CLEAR_OF_WIRING)] && $::env(SPARE_CLEAR_OF_WIRING)} {
  set bin 0.54
  set bins_x [expr {int(ceil($core_w / $bin))}]
  set bins_y [expr {int(ceil($core_h / $bin))}]
  array set wiring {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set left [expr {max(0, int(([tcl::mathfunc::min {*}$xs] / double($dbu) - $core_x0) / $bin))}]
    set right [expr {min($bins_x - 1, int(([tcl::mathfunc::max {*}$xs] / double($dbu) - $core_x0) / $bin))}]
    set bottom [expr {max(0, int(([tcl::mathfunc::min {*}$ys] / double($dbu) - $core_y0) / $bin))}]
    set top [expr {min($bins_y - 1, int(([tcl::mathfunc::max {*}$ys] / double($dbu) - $core_y0) / $bin))}]
    set width [expr {$right - $left + 1.0}]
    set height [expr {$top - $bottom + 1.0}]
    set demand [expr {($width + $height) / ($width * $height)}]
    for {set i $left} {$i <= $right} {incr i} {
      for {set j $bottom} {$j <= $top} {incr j} {
        if {[info exists wiring($i,$j)]} {
          set wiring($i,$j) [expr {$wiring($i,$j) + $demand}]
        } else {
          set wiring($i,$j) $demand
        }
      }
    }
  }

  # Window of the group and a little over two rows either side
  set reach_x [expr {int(ceil($half_width / $bin))}]
  set reach_y 3
  set moved {}
  foreach point $chosen {
    lassign $point x y
    set best {}
    for {set cx [expr {$x - $cell_w / 2 + $half_width}]} {$cx <= $x + $cell_w / 2 - $half_width} {set cx [expr {$cx + $bin}]} {
      for {set cy [expr {$y - $cell_h / 2 + 1.0}]} {$cy <= $y + $cell_h / 2 - 1.0} {set cy [expr {$cy + $bin}]} {
        if {[free_points 1 1 [list [expr {$cx - 0.5}] [expr {$cy - 0.5}] 1.0 1.0] $keepouts $half_width] eq {}} {
          continue
        }
        set i0 [expr {int(($cx - $core_x0) / $bin)}]
        set j0 [expr {int(($cy - $core_y0) / $bin)}]
        set sum 0.0
        for {set i [expr {$i0 - $reach_x}]} {$i <= $i0 + $reach_x} {incr i} {
          for {set j [expr {$j0 - $reach_y}]} {$j <= $j0 + $reach_y} {incr j} {
            if {[info exists wiring($i,$j)]} {
              set sum [expr {$sum + $wiring($i,$j)}]
            }
          }
        }
        set cost [list $sum [expr {hypot($cx - $x, $cy - $y)}]]
        if {$best eq {} || [lindex $cost 0] < [lindex $best 0]
            || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
          set best [list {*}$cost $cx $cy]
        }
      }
    }
    if {$best eq {}} {
      lappend moved $point
    } else {
      lappend moved [lrange $best 2 3]
    }
  }
  set chosen $moved
}

# Row under a point, for its orientation and site grid
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$row getOrient] [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 $row_list]

set index 0
foreach point $chosen {
  lassign $point x y
  set target [expr {round($y * $dbu)}]
  set row [lindex $row_list 0]
  foreach candidate $row_list {
    if {[lindex $candidate 0] > $target} {
      break
    }
    set row $candidate
  }
  lassign $row row_y row_x orient site_width
  set cursor [expr {$row_x + (round(($x - $half_width) * $dbu) - $row_x) / $site_width * $site_width}]
  set start $cursor

  set prefix [format "spare_%02d" $index]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {role master_name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$role"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }

  # Gates are held against repair and removal. The flop is left free, since
  # the tree builder stops on a dont_touch register (ODB-0370); its clock is
  # tied low, so no tree reaches it and no chain takes it.
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  if {[[[lindex $members end] findITerm CLK] getNet] ne $low} {
    error "spares: ${prefix}_flop clock is not tied"
  }
  puts [format "spares: %s at (%.2f, %.2f)" $prefix [expr {$start / double($dbu)}] [expr {$row_y / double($dbu)}]]
  incr index
}

global_connect
puts "spares: $index groups of $group_size cells, [expr {$index * $group_size}] cells on a $grid grid, [llength $points] points free"

# Regions that hold a few modules where the data flow puts them, during
# global placement only (after_global_place.tcl releases them)

set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers whose names match, and every cell that sends most of its output
# to them. A cell left outside with its loads inside would pull long wires
# across the edge of the region.
proc guide_members {block pattern} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]
        && [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
      dict set members [$inst getName] 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $members $name] || [[$inst getMaster] isBlock]
          || [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set loads 0
      set inside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load ne $iterm && ![$load isOutputSignal]} {
            incr loads
            if {[dict exists $members [[$load getInst] getName]]} {
              incr inside
            }
          }
        }
      }
      if {$loads > 0 && 2 * $inside > $loads} {
        dict set members $name 1
        set grown 1
      }
    }
  }
  return [dict keys $members]
}

proc cell_area {block names} {
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

proc guide {block name names box} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach member $names {
    $group addInst [$block findInst $member]
  }
  puts "place guide: $name, [llength $names] cells, [format %.0f [cell_area $block $names]] um2,\
    [join [lmap v $box {format %.1f [expr {$v / double($::dbu)}]}] { }]"
}

# The pocket between the map columns
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set top [expr {max($top, [$box yMax])}]
  if {[$inst getOrient] eq "MY"} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
}

# Map port and read data registers in the pocket. Left open, the pocket
# fills with loosely tied registers (tile and error fields, say) and their
# hold buffers, whose wires then all leave through its mouth.
guide $block map_guide [guide_members $block {^u_map\.}] [list $west [$core yMin] $east $top]

# Noise floor in the west half just above the pocket, below the result pins,
# at 90% of the placement density: it sums the lane metrics as they arrive.
# Free, it was split between the two ends of the strip.
set noise [guide_members $block {^u_noise\.}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set south [expr {$top + round(1.08 * $::dbu)}]
set height [expr {[cell_area $block $noise] / (($middle - [$core xMin]) / double($::dbu) * 0.9 * $::env(PLACE_DENSITY))}]
guide $block noise_guide $noise [list [$core xMin] $south $middle [expr {$south + round($height * $::dbu)}]]



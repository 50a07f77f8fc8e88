# SRAM clock pins join a leaf of the register tree near them, then timing is
# repaired on the finished tree

set block [ord::get_db_block]

# Net that drives a leaf, one cell up the tree; gates end the search, since an
# SRAM behind a register's clock gate would miss its writes
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL"} {
      return "NULL"
    }
    return [$input getNet]
  }
  return "NULL"
}

proc ungated_leaf {net root} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set net [tree_parent $net]
  }
  return 0
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc distance {pin inst} {
  set box [$pin getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
}

# Leaves of each root: nets that clock scan flops and descend from the root
# through buffers alone
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] $net
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
    continue
  }
  set root [dict get $::sram_clock_nets [$inst getName]]
  set best "NULL"
  set nearest 0
  dict for {name net} $leaves {
    set driver [leaf_driver $net]
    if {$driver eq "NULL" || ![ungated_leaf $net $root]} {
      continue
    }
    set gap [distance $pin $driver]
    if {$best eq "NULL" || $gap < $nearest} {
      set best $net
      set nearest $gap
    }
  }
  if {$best eq "NULL"} {
    set best [$block findNet $root]
    puts "sram clock: no ungated leaf of $root, [$inst getName] back on the root"
  }
  $pin connect $best
  puts "sram clock: [$inst getName] on [$best getName]"
}

# Constraints again with the tree built, for budgets that follow it
if {[info exists ::env(FLOW_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

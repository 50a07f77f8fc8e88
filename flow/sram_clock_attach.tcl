# SRAM clock pins join the register tree beside a leaf near them, then timing
# is repaired on the finished tree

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

# A buffer of its own for an SRAM clock pin (25 fF). Hung on the leaf
# itself, three SRAMs on one leaf drove 97 fF at 140 ps of slew and put that
# leaf's port registers 60 ps behind the rest.
#
# The buffer is fed two levels above the leaf, so that the SRAM clock comes
# about 30 ps (fast corner) before the registers around it. An SRAM input
# needs 50 ps of hold, which on the leaf cost four or five hold buffers on
# every address and data pin. The read data is registered a cycle later and
# has the time to spare.
#
# SRAM_CLOCK_LEAD sets how many levels above the leaf the buffer is fed (2
# when unset) and SRAM_CLOCK_CELL its cell (the leaf driver's when unset).
set ::sram_buffers 0
set ::sram_clock_lead 2
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
  set ::sram_clock_lead $::env(SRAM_CLOCK_LEAD)
}
proc sram_buffer {pin leaf} {
  set block [ord::get_db_block]
  set driver [leaf_driver $leaf]
  set tap [[$driver findITerm A] getNet]
  for {set level 0} {$level < $::sram_clock_lead} {incr level} {
    set above [tree_parent $tap]
    if {$above eq "NULL" || [leaf_driver $above] eq "NULL"} {
      break
    }
    set tap $above
  }
  set name "clkbuf_sram_[incr ::sram_buffers]"
  set master [$driver getMaster]
  if {[info exists ::env(SRAM_CLOCK_CELL)]} {
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$pin getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  return $buffer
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
    $pin connect $best
    continue
  }
  set buffer [sram_buffer $pin $best]
  puts "sram clock: [$inst getName] on [$buffer getName], from [[[$buffer findITerm A] getNet] getName] above [$best getName]"
}
global_connect

# Constraints again with the tree built, for budgets that follow it
if {[info exists ::env(FLOW_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
# Setup first, then hold with the hold cells (hold_repair.tcl). With
# TREE_REPAIR_KEEP_SIZES set, setup repair may size cells up but never down.
set keep_sizes {}
if {[info exists ::env(TREE_REPAIR_KEEP_SIZES)] && $::env(TREE_REPAIR_KEEP_SIZES)} {
  set keep_sizes -skip_size_down
}
repair_timing_helper -setup {*}$keep_sizes
source [file join [file dirname [info script]] hold_repair.tcl]
hold_repair $::env(HOLD_SLACK_MARGIN) {estimate_parasitics -placement}
detailed_placement
check_placement -verbose

# SRAM clock pins join the leaf net of the registers that capture their read
# data, then timing is repaired on the finished tree

set block [ord::get_db_block]

proc capture_clock {inst} {
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [[$iterm getNet] getITerms]
    # one buffer deep, for hold buffers between the macro and its register
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {![string match SDF* [$master getName]]} {
        set out [[$load getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend loads {*}[[$out getNet] getITerms]
        }
      }
    }
    foreach load $loads {
      set flop [$load getInst]
      if {[string match SDF* [[$flop getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        set clock [[$flop findITerm CLK] getNet]
        if {$clock ne "NULL"} {
          dict incr counts [$clock getName]
        }
      }
    }
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
    continue
  }
  set leaf [capture_clock $inst]
  if {$leaf eq "" && [dict exists $::sram_clock_nets [$inst getName]]} {
    set leaf [dict get $::sram_clock_nets [$inst getName]]
    puts "sram clock: no capture register found for [$inst getName], back on $leaf"
  }
  if {$leaf eq ""} {
    error "sram clock: no clock net for [$inst getName]"
  }
  $pin connect [$block findNet $leaf]
  puts "sram clock: [$inst getName] on $leaf"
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

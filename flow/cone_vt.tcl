# Threshold of the lane's adder cone at one saved stage (CONE_STAGE): the
# combinational cells between the u_sums.cand registers and the
# u_magnitude.metric registers, found from the netlist

proc register_inst {inst} {
  return [[$inst getMaster] isSequential]
}

# Cells that drive a net, back from the capture registers to the launch
# registers or an input
proc cone_cells {block} {
  set seen [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match {u_magnitude.metric*} [$inst getName]] && [register_inst $inst]} {
      set data [$inst findITerm D]
      if {$data ne "NULL"} {
        lappend queue [$data getNet]
      }
    }
  }
  set launch 0
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      if {[register_inst $inst]} {
        if {[string match {u_sums.cand*} $name]} {
          incr launch
        }
        dict set seen $name 0
        continue
      }
      dict set seen $name 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  set cells {}
  dict for {name combinational} $seen {
    if {$combinational} {
      lappend cells [$block findInst $name]
    }
  }
  return [list $cells $launch]
}

set stage $::env(CONE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
lassign [cone_cells $block] cells launch
set slvt 0
foreach inst $cells {
  if {[string match {*_SL} [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {[llength $cells] == 0 || $launch == 0} {
  puts "cone vt: $stage FAIL no cone found"
  exit 1
}
puts [format "cone vt: %-8s %5d cells  %5d SLVT (%.1f%%)  %4d launch registers" \
  $stage [llength $cells] $slvt [expr {100.0 * $slvt / [llength $cells]}] $launch]

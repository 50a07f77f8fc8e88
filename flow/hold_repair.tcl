# Hold repair with the hold cells, and hold buffers beyond its aim out again
#
# hold_repair MARGIN ESTIMATE repairs the ends that miss MARGIN (ps, the
# library unit) with HB1xp67 to HB4xp67 allowed, which the flow's list of
# cells leaves out of every other step: repair_design took them for slew
# buffers on the top's setup paths. On the release 1.1 lane after its tree,
# hold repair took 1,301 cells with them where buffers alone took 2,553, and
# 1,089 when it pads no end that meets the margin already: the options that
# ask for that come from the tools' settings (HOLD_REPAIR_ARGS,
# runs/hold_recovery.rst).
#
# Hold repair pads a failing end with whole buffers and, where an end stays
# behind, goes on padding others: on the release 1.1 layouts the paths
# through the lanes' hold buffers kept a median of 25 to 41 ps of hold slack
# at the fast corner against a margin of 8, and the top's paths from the
# lanes' result ports 79 ps against 5 (runs/hold_recovery.rst). Each hold
# buffer, those with the most slack first, comes out if the worst path
# through it keeps the margin at every corner without its delay.
#
# hold_trim MARGIN ESTIMATE: MARGIN in ps, the library unit; ESTIMATE the
# command that estimates parasitics again once the buffers are out. Returns
# the count removed.

# Options of hold repair from the tools' settings, none where unset
proc hold_repair_args {} {
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    return $::env(HOLD_REPAIR_ARGS)
  }
  return {}
}

proc hold_trim_corners {} {
  set names {}
  foreach corner [sta::corners] {
    lappend names [$corner name]
  }
  return $names
}

# Per corner: the worst early slack through a hold buffer, less the delay
# that the buffer adds on that path (arrival at its output over that at its
# input); the least of these over the corners is the slack left without it
proc hold_trim_without {name corners} {
  set left ""
  foreach corner $corners {
    set end [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
    if {$end eq ""} {
      return ""
    }
    set input ""
    set output ""
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "$name/A"} {
        set input [get_property $point arrival]
      } elseif {$pin eq "$name/Y"} {
        set output [get_property $point arrival]
      }
    }
    if {$input eq "" || $output eq ""} {
      return ""
    }
    set slack [expr {[get_property $end slack] - ($output - $input)}]
    if {$left eq "" || $slack < $left} {
      set left $slack
    }
  }
  return $left
}

proc hold_trim {margin estimate} {
  set corners [hold_trim_corners]
  set block [ord::get_db_block]
  with_output_to_variable before {report_worst_slack -min -digits 3}
  set before [lindex $before end]
  set items {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set left [hold_trim_without [$inst getName] $corners]
      if {$left ne "" && $left >= $margin} {
        lappend items [list $left [$inst getName]]
      }
    }
  }
  # Most slack first; each is judged again on the timing left by the last
  set removed 0
  foreach item [lsort -real -decreasing -index 0 $items] {
    set name [lindex $item 1]
    set left [hold_trim_without $name $corners]
    if {$left ne "" && $left >= $margin} {
      remove_buffers [list [get_cells $name]]
      incr removed
    }
  }
  puts "hold trim: $removed of [llength $items] hold buffers with room taken out"
  # Wires and loads move a little with each buffer: ends that fall under
  # the margin, or under an end that missed it before, are repaired again
  {*}$estimate
  with_output_to_variable worst {report_worst_slack -min -digits 3}
  set worst [lindex $worst end]
  if {$worst < min($margin, $before) - 0.5} {
    puts "hold trim: worst hold slack $worst ps, repaired again to $margin"
    repair_timing -hold -hold_margin $margin {*}[hold_repair_args]
  }
  return $removed
}

proc hold_repair {margin estimate} {
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}[hold_repair_args] -verbose
  hold_trim $margin $estimate
  set_dont_use $cells
}

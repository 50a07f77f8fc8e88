# Partition clock pins and the top's register tree set on extracted wires,
# after detailed routing. Runs at the slow corner alone.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. eco_route.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::spef $::env(RESULTS_DIR)/5_4_latency_eco.spef
set constraints [file normalize [file join [file dirname [info script]] .. .. constraints]]

# Buffers that a delay step may take, slowest first where they drive little
set ::step_cells {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  if {[llength [get_lib_cells -quiet */BUFx${size}_ASAP7_75t_L]]} {
    lappend ::step_cells BUFx${size}_ASAP7_75t_L
  }
}

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
}

proc middle_arrival {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [middle_arrival $pin]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

proc centre {box} {
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Buffers in series from the tree's root to a partition clock pin, the root
# being the first driver with more than one load
proc pin_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[llength [loads $net]] == 1} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![is_buffer $inst]} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return [list [driver $net] $chain]
}

# Buffers in series from the root towards the register tree, up to the
# first one that drives more than one load
proc register_chain {root partition_heads} {
  set chain {}
  set net [[$root getFirstOutput] getNet]
  while {1} {
    set next {}
    foreach iterm [loads $net] {
      if {[$iterm getInst] ni $partition_heads} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1 || ![is_buffer [[lindex $next 0] getInst]]} {
      break
    }
    set inst [[lindex $next 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
    set partition_heads {}
  }
  return $chain
}

# Assumed latency at a partition's clock pin, from its own constraints: a
# table by grade (DWE_GRADE) where they keep one, else a plain number
proc assumed_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {set pin_latency \[dict get \{([^\}]*)\} \$grade\]} $text -> table]} {
    set grade 1000
    if {[info exists ::env(DWE_GRADE)]} {
      set grade $::env(DWE_GRADE)
    }
    if {![dict exists $table $grade]} {
      error "latency eco: no source latency for grade $grade in $file"
    }
    return [dict get $table $grade]
  }
  if {![regexp {set_clock_latency\s+-source\s+([0-9.]+)} $text -> latency]} {
    error "latency eco: no source latency in $file"
  }
  return $latency
}

# Mean insertion of a partition's own tree at the slow corner: the middle of
# its view's earliest and latest clock tree paths at the pin's slew.
# LATENCY_VIEW_INSERTION=latest takes the latest alone, as the tree's first
# build does (clock_partitions.tcl): the wide derivative's lane clocks its
# record macros 102 to 128 ps ahead of its registers, which pulls its
# earliest path to 74.8 ps, and the middle then fell 68 ps under the
# registers' mean insertion of 211 ps (their latest is 216 ps). The top's
# registers aimed there sat about 50 ps ahead of every partition's, which
# cost the top's inputs into the peak 144 ps of hold buffers and flat setup
# on eg_ready 37 ps.
proc view_insertion {master slew} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    set total 0.0
    set types {min_clock_tree_path max_clock_tree_path}
    if {[info exists ::env(LATENCY_VIEW_INSERTION)] && $::env(LATENCY_VIEW_INSERTION) eq "latest"} {
      set types {max_clock_tree_path max_clock_tree_path}
    }
    foreach type $types {
      set at [string first $type $text $start]
      regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
      set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
      regexp $pattern $text -> index
      set total [expr {$total + [interpolate [split $index ,] [split $values ,] $slew]}]
    }
    return [expr {$total / 2}]
  }
  error "latency eco: no slow view of $master"
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 1} {$i < $last && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Partitions: block instances that have constraints of their own
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [file exists $constraints/$master.sdc]} {
    lappend partitions [list [$inst getName] $master [assumed_latency $constraints/$master.sdc]]
  }
}
set partitions [lsort -index 0 $partitions]

proc chains {partitions} {
  global block
  set found {}
  set heads {}
  foreach partition $partitions {
    lassign $partition name
    set iterm [[$block findInst $name] findITerm clk]
    lassign [pin_chain $iterm] root chain
    lappend heads [lindex $chain 0]
    # The partition's first buffer hangs on the root and stays
    dict set found $name [dict create kind pin pin $name/clk chain $chain \
      delays [lrange $chain 1 end] place [centre [$iterm getBBox]]]
  }
  # The register tree is tuned only where a buffer leads it off the root
  set chain [register_chain $root $heads]
  if {![llength $chain]} {
    return $found
  }
  set delays {}
  foreach inst $chain {
    if {[llength [loads [[$inst findITerm Y] getNet]]] == 1} {
      lappend delays $inst
    }
  }
  dict set found registers [dict create kind registers chain $chain delays $delays \
    place [centre [$root getBBox]]]
  return $found
}

proc measure {branch} {
  if {[dict get $branch kind] eq "pin"} {
    return [middle_arrival [dict get $branch pin]]
  }
  return [register_arrival]
}

# The delay buffer that steps change: the one next to the pin, or next to
# the root on the register tree
proc fine_buffer {branch} {
  set delays [dict get $branch delays]
  if {![llength $delays]} {
    return NULL
  }
  return [expr {[dict get $branch kind] eq "pin" ? [lindex $delays end] : [lindex $delays 0]}]
}

# The tree's buffers are dont_touch, which also holds a buffer's loads
# against edits of its nets: lifted for the edit, set again after it
proc release {cells} {
  set held {}
  foreach cell $cells {
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      unset_dont_touch $cell
      lappend held $cell
    }
  }
  return $held
}

proc add_step {branch} {
  if {[dict get $branch kind] eq "pin"} {
    set load_pins [list [dict get $branch pin]]
  } else {
    set first [lindex [dict get $branch chain] 0]
    set load_pins [list "[$first getName]/A"]
  }

  set held [release [get_cells -of_objects [get_pins $load_pins]]]
  set step [insert_buffer -buffer_cell [lindex $::step_cells 0] -load_pins $load_pins \
    -location [dict get $branch place] -buffer_name clkbuf_delay -net_name clknet_delay]
  set_dont_touch [concat $held [list $step]]
  incr ::edits
  set inst [sta::sta_to_db_inst $step]
  lappend ::moved $inst
  lappend ::touched {*}[signal_nets $inst]
  return $inst
}

proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  unset_dont_touch [get_cells [$inst getName]]
  set load_cells {}
  foreach iterm [loads $output] {
    lappend load_cells [get_cells [[$iterm getInst] getName]]
  }
  set held [release $load_cells]
  foreach iterm [loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  if {[llength $held]} {
    set_dont_touch $held
  }
  set ::moved [lsearch -all -inline -not -exact $::moved $inst]
  set ::touched [lsearch -all -inline -not -exact $::touched $output]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend ::touched $input
  incr ::edits
}

proc resize {inst cell} {
  set cells [get_cells [$inst getName]]
  unset_dont_touch $cells
  replace_cell $cells $cell
  set_dont_touch $cells
}

proc buffer_delay {inst} {
  set name [$inst getName]
  return [expr {[middle_arrival $name/Y] - [middle_arrival $name/A]}]
}

# One branch towards its goal on placement estimates: the nearest delay
# buffer sized to land closest, a step added while even its slowest size is
# early, or taken off while even its fastest is later by over half its own
# delay
proc settle {name goal} {
  global partitions
  set removed 0
  for {set steps 0} {$steps < 8} {incr steps} {
    set branch [dict get [chains $partitions] $name]
    set inst [fine_buffer $branch]
    if {$inst eq "NULL"} {
      if {[measure $branch] >= $goal || $removed} {
        break
      }
      add_step $branch
    } else {
      lassign [settle_size $inst $goal $branch] arrival earliest latest
      if {$latest < $goal && !$removed} {
        add_step $branch
      } elseif {$earliest - $goal > [buffer_delay $inst] / 2} {
        take_out $inst
        set removed 1
      } else {
        break
      }
    }
    estimate_parasitics -placement
  }
  return [measure [dict get [chains $partitions] $name]]
}

# Sizes the buffer to land closest to the goal, or as late as it can where
# every size is early; returns that arrival and the earliest and latest
proc settle_size {inst goal branch} {
  set before [[$inst getMaster] getName]
  set arrivals {}
  foreach cell $::step_cells {
    resize $inst $cell
    dict set arrivals $cell [measure $branch]
  }
  set times [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set choice ""
  dict for {cell arrival} $arrivals {
    if {$latest < $goal} {
      set distance [expr {$latest - $arrival}]
    } else {
      set distance [expr {abs($arrival - $goal)}]
    }
    if {$choice eq "" || $distance < $best} {
      set choice $cell
      set best $distance
    }
  }
  resize $inst $choice
  if {$choice ne $before && $inst ni $::moved} {
    lappend ::moved $inst
    lappend ::touched {*}[signal_nets $inst]
  }
  if {$choice ne $before} {
    incr ::edits
  }
  return [list [dict get $arrivals $choice] $earliest $latest]
}

# Only the new and resized cells move; routes of the nets on them are made
# again
proc route_changes {} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::moved} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set end_iteration ""
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
  }
  route_touched_nets [lsort -unique $::touched] \
    $::env(REPORTS_DIR)/5_4_latency_eco_drc.rpt "latency eco" $end_iteration
}

proc report_branches {partitions targets label} {
  set lanes {}
  foreach partition $partitions {
    lassign $partition name master
    set arrival [middle_arrival $name/clk]
    puts [format "latency eco: %s %s/clk at %.1f ps, target %.1f" $label $name $arrival [dict get $targets $name]]
    if {$master eq "dwe_lane"} {
      lappend lanes $arrival
    }
  }
  if {[llength $lanes]} {
    puts [format "latency eco: %s lane spread %.1f ps" $label \
      [expr {[tcl::mathfunc::max {*}$lanes] - [tcl::mathfunc::min {*}$lanes]}]]
  }
}

source $::env(FASTROUTE_TCL)
remove_fillers

# Rounds on extracted wires: each one measures, sets every branch on
# estimates by the distance still to go, and routes the changes
set tolerance 1.0
set register_tolerance 4.0
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
  extracted_timing

  # The lanes share one latency, raised only where a lane can't come down
  # to the assumed one
  set shared {}
  set branches [chains $partitions]
  foreach partition $partitions {
    lassign $partition name master assumed
    set arrival [measure [dict get $branches $name]]
    if {![dict exists $shared $master]} {
      dict set shared $master $assumed
    }
    if {![llength [dict get $branches $name delays]] && $arrival > $assumed + $tolerance} {
      dict set shared $master [expr {max([dict get $shared $master], $arrival)}]
    }
  }
  set targets {}
  foreach partition $partitions {
    lassign $partition name master
    dict set targets $name [dict get $shared $master]
  }

  # Top registers at the mean arrival at the partitions' registers
  set total 0.0
  foreach partition $partitions {
    lassign $partition name master
    set slew [get_property [get_pins $name/clk] slew_max_rise]
    set total [expr {$total + [dict get $targets $name] + [view_insertion $master $slew]}]
  }
  set register_target [expr {$total / [llength $partitions]}]
  if {[dict exists $branches registers]} {
    dict set targets registers $register_target
  }

  report_branches $partitions $targets "round $round"
  set misses {}
  dict for {name branch} $branches {
    set arrival [measure $branch]
    set limit [expr {$name eq "registers" ? $register_tolerance : $tolerance}]
    if {abs($arrival - [dict get $targets $name]) > $limit} {
      dict set misses $name [expr {[dict get $targets $name] - $arrival}]
    }
  }
  puts [format "latency eco: round %d top registers at %.1f ps, target %.1f" $round \
    [register_arrival] $register_target]
  if {![dict size $misses] || $round == $rounds} {
    break
  }

  set ::moved {}
  set ::touched {}
  set ::edits 0
  global_route -start_incremental
  estimate_parasitics -placement
  # The register tree hangs on the root beside the partitions' branches, so
  # it goes first and they take up its load
  if {[dict exists $misses registers]} {
    set misses [dict merge [dict create registers [dict get $misses registers]] $misses]
  }
  dict for {name miss} $misses {
    set goal [expr {[measure [dict get [chains $partitions] $name]] + $miss}]
    set reached [settle $name $goal]
    puts [format "latency eco: %s set %+.1f ps on estimates, %.1f ps from its goal" $name $miss \
      [expr {$reached - $goal}]]
  }
  if {!$::edits} {
    global_route -end_incremental
    break
  }
  route_changes
}

if {[dict size $misses]} {
  puts "latency eco: closest reached, over the tolerance: [dict keys $misses]"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_latency_eco.odb

# Partition clock pins on branches of their own from the root, at the
# latency that their constraints assume, and the top's register tree delayed
# to the mean arrival at the partitions' registers. These are placement
# estimates, which read the branches up to 40 ps late: latency_eco.tcl sets
# them again on extracted wires once the top is routed.

set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Latency at the partitions' clk pins at the slow corner (ps), as in
# doc/budgets.rst; the peak's pin lies 40 ps behind the lanes'. The
# derivative M256's lane, whose own tree is shorter, takes clk 15 ps ahead
# of the reused peak's pin (constraints/dwe_lane.sdc).
set pin_latency [dict create dwe_lane 185.0 dwe_peak 225.0]
if {[info exists ::env(DWE_GRADE)] && $::env(DWE_GRADE) eq "m256"} {
  dict set pin_latency dwe_lane 240.0
}
set tolerance 6.0
set step_cell BUFx4_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set ::branch_cell $branch_cell

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# The partition's own tree at the slow corner: its view's max_clock_tree_path
# on clk, at 20 ps of slew (the fourth point of the table)
proc view_tree_latency {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set start [string first max_clock_tree_path $text $start]
    regexp -start $start {values\("([^"]*)"\)} $text -> values
    return [lindex [split $values ,] 3]
  }
  error "top clock: no slow view of $master"
}

proc update_timing {} {
  estimate_parasitics -placement
}

# Repeaters along a long branch (CLOCK_BRANCH_STEP um apart, the wide
# derivative's one row): an unbuffered wire keeps its delay at FF while the
# cells' delay shrinks, so the peak's 220 um branch reached its pin about
# 20 ps late at FF against the lanes, and every top input into the peak took
# that much more hold padding. They stand on the branch's horizontal leg,
# along the root's row in the bus strip.
proc repeat_branch {name root} {
  if {![info exists ::env(CLOCK_BRANCH_STEP)]} {
    return
  }
  set step $::env(CLOCK_BRANCH_STEP)
  lassign [location $root] x0 y0
  set box [[[ord::get_db_block] findInst $name] findITerm clk]
  set pin [$box getBBox]
  set x1 [expr {[$pin xCenter] / double($::dbu)}]
  set run [expr {abs($x1 - $x0)}]
  set direction [expr {$x1 > $x0 ? 1 : -1}]
  for {set along $step} {$along < $run - $step / 2.0} {set along [expr {$along + $step}]} {
    set repeater [insert_buffer -buffer_cell $::branch_cell -load_pins [list $name/clk] \
      -location [list [expr {$x0 + $direction * $along}] $y0] \
      -buffer_name clkbuf_repeat -net_name clknet_repeat]
    set_dont_touch $repeater
  }
}

# Branch drivers beside the root, one a partition, on the root's net
set root [$block findInst $::clock_root]
set root_net [[$root findITerm Y] getNet]
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

set partitions {}
dict for {name net} $::sram_clock_nets {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $pin_latency $master]} {
    continue
  }
  [$inst findITerm clk] connect $root_net
  set driver [insert_buffer -buffer_cell $branch_cell -load_pins [list $name/clk] \
    -location [location $root] -buffer_name clkbuf_branch -net_name clknet_branch]
  set_dont_touch $driver
  repeat_branch $name $root
  lappend partitions [list $name $master]
}
set_propagated_clock [all_clocks]
update_timing

# The lanes share one latency, the longest that any of them reaches if it is
# above the constraints' own, and the peak keeps its place behind them
proc pin_targets {partitions pin_latency} {
  set lane_latency [dict get $pin_latency dwe_lane]
  foreach partition $partitions {
    lassign $partition name master
    if {$master eq "dwe_lane"} {
      set lane_latency [expr {max($lane_latency, [arrival $name/clk])}]
    }
  }
  set peak_latency [expr {$lane_latency + [dict get $pin_latency dwe_peak] - [dict get $pin_latency dwe_lane]}]
  return [dict create dwe_lane $lane_latency dwe_peak $peak_latency]
}
set targets [pin_targets $partitions $pin_latency]

# Register tree: delay buffers beside the root until the mean arrival at
# the top's registers meets the mean arrival at the partitions' registers.
# This runs ahead of the pins' own delays, as it changes the root's load
# and so the time at which every branch starts.
set partition_arrival 0.0
foreach partition $partitions {
  lassign $partition name master
  set partition_arrival [expr {$partition_arrival + [dict get $targets $master] + [view_tree_latency $master]}]
}
set partition_arrival [expr {$partition_arrival / [llength $partitions]}]

proc register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

for {set steps 0} {$steps < 40 && [register_arrival] < $partition_arrival - $tolerance} {incr steps} {
  set step [insert_buffer -buffer_cell $step_cell -load_pins [get_pins $tree_loads] \
    -location [location $root] -buffer_name clkbuf_delay -net_name clknet_delay]
  set_dont_touch $step
  update_timing
}

# Delay buffers at each pin until it reaches its target, taken again now
# that the register tree has changed the root's load
set targets [pin_targets $partitions $pin_latency]
foreach partition $partitions {
  lassign $partition name master
  set target [dict get $targets $master]
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_place [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
  for {set steps 0} {$steps < 40 && [arrival $name/clk] < $target - $tolerance} {incr steps} {
    set step [insert_buffer -buffer_cell $step_cell -load_pins [list $name/clk] \
      -location $pin_place -buffer_name clkbuf_delay -net_name clknet_delay]
    set_dont_touch $step
    update_timing
  }
}

foreach partition $partitions {
  lassign $partition name master
  puts [format "top clock: %s/clk at %.1f ps, target %.1f; its registers at %.1f" $name \
    [arrival $name/clk] [dict get $targets $master] \
    [expr {[arrival $name/clk] + [view_tree_latency $master]}]]
}
puts [format "top clock: top registers at %.1f ps on average, partition registers at %.1f" \
  [register_arrival] $partition_arrival]

# The aiding table joins the register tree, and timing is repaired
source [file join [file dirname [info script]] .. sram_clock_attach.tcl]

# Revision B as a metal-only change of the routed release 1.2 top
#
# ERRORS.wrapped and the new ID are built from the spare groups nearest the
# register file, and the output rule's summary take from the group nearest
# the east port. No cell is added, moved or resized: gate pins are cut from
# the groups' tie nets and joined to existing nets, and only the nets whose
# pins changed are routed again. The taps into existing logic are found by
# their function (flow/eco_nets.py); eco/revb/plan.rst gives the logic.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. eco_route.tcl]
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_TAPS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::touched {}

# Registers by their RTL name, without the escapes and the cell suffix
set ::registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
    dict set ::registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc tap {role} {
  set net [[ord::get_db_block] findNet $::eco_tap($role)]
  if {$net eq "NULL"} {
    error "eco: no net $::eco_tap($role) for $role"
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  puts "eco: [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}]
}

# Spare groups by distance from the read data register
set anchor [register {u_regfile.core_rdata[0]}]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_flop$} [$inst getName] -> group]} {
    lappend groups [list [distance $inst $anchor] $group]
  }
}
set groups [lmap entry [lsort -integer -index 0 $groups] {lindex $entry 1}]
if {[llength $groups] < 4} {
  error "eco: [llength $groups] spare groups, four needed"
}
lassign $groups near second third fourth
puts "eco: spare groups by distance: [join $groups { }]"

proc spare {group role} {
  set inst [[ord::get_db_block] findInst ${group}_$role]
  if {$inst eq "NULL"} {
    error "eco: no spare ${group}_$role"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
      error "eco: ${group}_$role is in use"
    }
  }
  $inst setDoNotTouch 0
  return $inst
}

# Register pins that the change joins
set rdata0 [register {u_regfile.core_rdata[0]}]
set rdata1 [register {u_regfile.core_rdata[1]}]
set rdata2 [register {u_regfile.core_rdata[2]}]
set completed_top_n [pin_net [register {u_regfile.completed_count[15]}] QN]
set failed_top_n [pin_net [register {u_regfile.failed_count[15]}] QN]
set wdata2_n [pin_net [register {u_regfile.access_wdata[2]}] QN]

# The wrapped flop
set flop [spare $near flop]
set wrapped_n [new_net eco_wrapped_n]
set wrapped [new_net eco_wrapped]
set wrapped_next [new_net eco_wrapped_next]
join_pin $flop QN $wrapped_n
join_pin $flop D $wrapped_next
set inverter [spare $near inv1]
join_pin $inverter A $wrapped_n
join_pin $inverter Y $wrapped

# Clock leaf and scan chain of the nearest top register on an ungated leaf
# of the clk tree: buffers alone up to the clk port, no gate on the way
proc clk_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set nearest {}
foreach inst [dict values $::registers] {
  set clock [[$inst findITerm CLK] getNet]
  if {[$inst findITerm SI] eq "NULL" || $clock eq "NULL" || ![clk_leaf $clock]} {
    continue
  }
  set gap [distance $inst $flop]
  if {$nearest eq {} || $gap < [lindex $nearest 0]} {
    set nearest [list $gap $inst]
  }
}
set neighbour [lindex $nearest 1]
puts [format "eco: %s joins the leaf and chain of %s, %.1f um away" [$flop getName] \
  [$neighbour getName] [expr {[lindex $nearest 0] / double($dbu)}]]
join_pin $flop CLK [pin_net $neighbour CLK]
join_pin $flop SE [pin_net $neighbour SE]
join_pin $flop SI [pin_net $neighbour SI]
join_pin $neighbour SI $wrapped_n

# ID bit 0: cleared when ID is read
set gate [spare $near select]
set net [new_net eco_rdata0_next]
join_pin $gate A1 [pin_net $rdata0 D]
join_pin $gate A2 [tap id_read_n]
join_pin $gate Y $net
join_pin $rdata0 D $net

# ID bit 1: set when ID is read
set inverter [spare $near inv0]
set gate [spare $near nand]
set inverted [new_net eco_rdata1_old_n]
set net [new_net eco_rdata1_next]
join_pin $inverter A [pin_net $rdata1 D]
join_pin $inverter Y $inverted
join_pin $gate A $inverted
join_pin $gate B [tap id_read_n]
join_pin $gate Y $net
join_pin $rdata1 D $net

# ERRORS bit 2: wrapped, when ERRORS is read
set gate [spare $second nand]
set selected_n [new_net eco_wrapped_selected_n]
join_pin $gate A [tap errors_selected]
join_pin $gate B $wrapped
join_pin $gate Y $selected_n
set gate [spare $near nor]
set read [new_net eco_wrapped_read]
join_pin $gate A [tap access_write]
join_pin $gate B $selected_n
join_pin $gate Y $read
set gate [spare $second select]
set net [new_net eco_rdata2_next]
set old [pin_net $rdata2 D]
join_pin $gate A1 $old
join_pin $gate A2 $old
join_pin $gate B1 [tap pending]
join_pin $gate B2 $read
join_pin $gate Y $net
join_pin $rdata2 D $net

# Wrapped kept unless ERRORS is written with bit 2 set
set inverter [spare $third inv0]
set errors_write [new_net eco_errors_write]
join_pin $inverter A [tap errors_write_n]
join_pin $inverter Y $errors_write
set inverter [spare $third inv1]
set wdata2 [new_net eco_wdata2]
join_pin $inverter A $wdata2_n
join_pin $inverter Y $wdata2
set gate [spare $third nand]
set kept [new_net eco_wrapped_kept]
join_pin $gate A $errors_write
join_pin $gate B $wdata2
join_pin $gate Y $kept

# Either count wrapping: every bit of a field at 1 as it is counted
set gate [spare $third nor]
set failed_wrap [new_net eco_failed_ones]
join_pin $gate A [tap failed_low_ones_n]
join_pin $gate B $failed_top_n
join_pin $gate Y $failed_wrap
set gate [spare $second nor]
set completed_wrap [new_net eco_completed_wrap]
join_pin $gate A [tap completed_low_ones_n]
join_pin $gate B $completed_top_n
join_pin $gate Y $completed_wrap

# Next state: held or set, and cleared by the core reset
set gate [spare $third select]
set held [new_net eco_wrapped_held]
join_pin $gate A1 $wrapped
join_pin $gate A2 $kept
join_pin $gate B1 $failed_wrap
join_pin $gate B2 [tap failed_count_enable]
join_pin $gate Y $held
set gate [spare $fourth select]
join_pin $gate A1 [tap core_reset_n]
join_pin $gate A2 $held
join_pin $gate B1 [tap core_reset_n]
join_pin $gate B2 $completed_wrap
join_pin $gate Y $wrapped_next

# Output rule: the hold ends at the edge that takes the summary
# The pending flag's next state is an AO32 whose A2 reads the registered
# summary_done, three edges after the take. A2 is moved to the take decoded
# at the east port pins instead, made in the spare group nearest them and
# driven west by that group's second inverter.
set pending [register u_sequencer.output_pending]
set pending_next [pin_net $pending D]
set next_gate NULL
foreach iterm [$pending_next getITerms] {
  if {[$iterm isOutputSignal]} {
    set next_gate [$iterm getInst]
  }
}
set done_n [pin_net [register u_sequencer.summary_done] QN]
if {$next_gate eq "NULL" || ![string match AO32* [[$next_gate getMaster] getName]]
    || [[pin_net $next_gate A2] getName] ne [$done_n getName]} {
  error "eco: the pending flag's next state is not the AO32 on summary_done"
}

set peak [$block findInst u_peak]
set ready [$block findNet eg_ready]
set ready_port [$block findBTerm eg_ready]
set port_box [$ready_port getBBox]
set east {}
foreach group [lrange $groups 4 end] {
  set box [[$block findInst ${group}_nor] getBBox]
  set gap [expr {abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])}]
  if {$east eq {} || $gap < [lindex $east 0]} {
    set east [list $gap $group]
  }
}
set east [lindex $east 1]
puts "eco: summary take in $east"

set inverter [spare $east inv0]
set ready_n [new_net eco_eg_ready_n]
join_pin $inverter A $ready
join_pin $inverter Y $ready_n
set gate [spare $east nand]
set offered_n [new_net eco_summary_offered_n]
join_pin $gate A [pin_net $peak eg_valid]
join_pin $gate B [pin_net $peak eg_last]
join_pin $gate Y $offered_n
set gate [spare $east nor]
set take [new_net eco_summary_take]
join_pin $gate A $offered_n
join_pin $gate B $ready_n
join_pin $gate Y $take
set inverter [spare $east inv1]
set take_n [new_net eco_summary_take_n]
join_pin $inverter A $take
join_pin $inverter Y $take_n
join_pin $next_gate A2 $take_n

foreach role {inv0 inv1 nand nor} {
  [$block findInst ${east}_$role] setDoNotTouch 1
}

foreach group [list $near $second $third $fourth] {
  foreach role {inv0 inv1 nand nor select} {
    [$block findInst ${group}_$role] setDoNotTouch 1
  }
}

# Routes of every net whose pins changed are made again
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::touched [lsort -unique $::touched]
puts "eco: [llength $::touched] nets routed again: [join [lmap net $::touched {$net getName}] { }]"
route_touched_nets $::touched $::env(REPORTS_DIR)/6_0_eco_drc.rpt eco

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Placed design in the timer: endpoints, constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set failed 0

proc verdict {name faults detail} {
  upvar failed failed
  if {$faults > 0} {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  } else {
    puts [format "PASS  %-22s %s" $name $detail]
  }
}

proc warning_lines {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {\[(WARNING|ERROR) }]
}

# Constraints
# The committed SDC is read here, not the flow's copy, so that a line that
# names nothing shows as a warning.
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set sdc_warnings [warning_lines $sdc_log]
foreach line $sdc_warnings {
  puts "  $line"
}
verdict "constraints" [llength $sdc_warnings] \
  "[llength $sdc_warnings] warnings reading [file tail $::env(FLOW_SDC)]"

# Endpoints
tee -quiet -variable setup_log {check_setup -verbose}
set setup_lines [lsearch -all -inline -not -regexp [split $setup_log "\n"] {^\s*$}]

# Spare flops have their clock tied by design. A warning on unclocked pins
# stands when any other pin is listed under it.
set spare_pins [lsearch -all -regexp $setup_lines {^\s*spare_[0-9]+_flop/}]
set setup_lines [lsearch -all -inline -not -regexp $setup_lines {^\s*spare_[0-9]+_flop/}]
set kept {}
for {set k 0} {$k < [llength $setup_lines]} {incr k} {
  set line [lindex $setup_lines $k]
  set next [lindex $setup_lines [expr {$k + 1}]]
  if {[llength $spare_pins] && [regexp {unclocked register/latch pins} $line]
      && ($next eq "" || [regexp {^\s*Warning} $next])} {
    puts "  [llength $spare_pins] spare flops unclocked, as placed"
    continue
  }
  lappend kept $line
}
set setup_lines $kept
foreach line [lrange $setup_lines 0 40] {
  puts "  $line"
}
set setup_warnings [llength [lsearch -all -regexp $setup_lines {^\s*Warning}]]
verdict "endpoints" [llength $setup_lines] \
  "check_setup gave $setup_warnings warnings, [expr {[llength $setup_lines] - $setup_warnings}] ends listed"

estimate_parasitics -placement
puts [format "info  %-22s setup %s ps, hold %s ps" "placed slack" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name reaches outside the core"
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] >= 0} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "  $fault"
}
verdict "macros" [llength $macro_faults] \
  "[llength $macros] macros, [llength $macro_faults] faults (outside the core, overlapping or not fixed)"

set legal [expr {![catch {check_placement -verbose} placement_message]}]
if {!$legal} {
  puts "  $placement_message"
}
verdict "placement" [expr {!$legal}] \
  [expr {$legal ? "check_placement found no illegal or overlapping cell" : "check_placement failed"}]

# Supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open_supplies 0 9] {
  puts "  unconnected supply pin $pin"
}
verdict "supply pins" [llength $open_supplies] \
  "[llength $open_supplies] supply pins without a net"

foreach net {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $net} grid_message]}]
  if {!$joined} {
    puts "  $grid_message"
  }
  verdict "grid $net" [expr {!$joined}] \
    [expr {$joined ? "every $net shape and pin reaches the grid" : "check_power_grid failed"}]
}

# Verdict
if {$failed > 0} {
  puts "placed check: $failed checks failed"
  exit 1
}
puts "placed check: all checks passed"

# Placed timing, congestion and cell mix, with a DEF for the checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Timing
report_checks -path_delay max -group_path_count 50 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_place_hold.rpt
report_checks -path_delay max -group_path_count 500 -format end -sort_by_slack -digits 1 \
  > $reports/3_place_setup_ends.rpt

check_setup -verbose > $reports/3_place_check_setup.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Paths that scan_en does not start: the flow leaves it free in func mode,
# where sign-off holds it at 0
set starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if {[get_name $port] ne "scan_en"} {
    lappend starts $port
  }
}
report_checks -path_delay max -from $starts -group_path_count 50 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $reports/3_place_setup_func.rpt
with_output_to_variable ends {
  report_checks -path_delay max -from $starts -format end -sort_by_slack -digits 1
}
set func_wns ""
foreach line [split $ends "\n"] {
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
    set func_wns $slack
    break
  }
}

set summary [open $reports/3_place_summary.txt w]
puts $summary "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $summary "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
puts $summary "setup_wns_without_scan_en $func_wns"

# Cells, area and threshold mix
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]"

# Congestion by a global route that is thrown away
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt \
  -verbose
close $summary

report_design_area
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Record paths of a routed lane at one corner: the macro read into the record
# register, the record register into the sums, the adder cone, and the write
# data into the macros

# The source constraints without the driving cell, which names the slow
# library and so stops a session of the fast corner
source $::env(SCRIPTS_DIR)/load.tcl
exec grep -v set_driving_cell $::env(FLOW_SDC) > $::env(RESULTS_DIR)/6_record_paths.sdc
load_design 6_final.odb 6_record_paths.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

proc cells_named {prefix} {
  set found {}
  foreach cell [get_cells *] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend found $cell
    }
  }
  return $found
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "record paths: no path for $args"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {![llength $macros]} {
  error "record paths: no record macro"
}
set macro_clocks [get_pins -of_objects $macros -filter "name == clk"]
set macro_writes [get_pins -of_objects $macros -filter "name =~ wd_in*"]
set records [cells_named u_records.record]
set cand [cells_named u_sums.cand]
set metric [cells_named u_magnitude.metric]
set sums [cells_named u_sums.]

set corner $::env(CORNERS)
puts "record paths: $corner read into the record register, setup [worst max -from $macro_clocks -to $records]"
puts "record paths: $corner record register into the sums, setup [worst max -from $records -to $sums]"
puts "record paths: $corner adder cone, setup [worst max -from $cand -to $metric]"
puts "record paths: $corner write data into the macros, setup [worst max -to $macro_writes]"
puts "record paths: $corner write data into the macros, hold [worst min -to $macro_writes]"

# Routes made again for the nets that an ECO touched: wires off, the
# incremental global route closed, then detailed routing of what is open

proc route_touched_nets {nets drc_report label {end_iteration ""}} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set arguments [list -output_drc $drc_report -verbose 1]
  if {$end_iteration ne ""} {
    lappend arguments -droute_end_iter $end_iteration
  }
  if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    error "$label: nets left unrouted"
  }
}

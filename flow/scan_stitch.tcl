# Scan chains stitched by location, run after the first global placement

source [file join [file dirname [info script]] scan_helpers.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock of each open chain, in the order of its scan_in bit
set chain_clocks {clk clk clk clk}
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
}
set port_edge north
if {[info exists ::env(SCAN_PORT_EDGE)]} {
  set port_edge $::env(SCAN_PORT_EDGE)
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Stripes parallel to the port edge, snaking along it, outward or back
proc snake_order {members outward} {
  if {[llength $members] == 0} {
    return {}
  }
  set alongs [lmap m $members {lindex $m 1}]
  set aways [lmap m $members {lindex $m 2}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs])}]
  set depth [expr {max(1.0, [tcl::mathfunc::max {*}$aways] - [tcl::mathfunc::min {*}$aways])}]
  set stripe [expr {max(1.08, sqrt(2.0 * $width * $depth / [llength $members]))}]
  set base [tcl::mathfunc::min {*}$aways]
  set keyed {}
  foreach member $members {
    lassign $member inst along away
    set row [expr {int(($away - $base) / $stripe)}]
    if {$row % 2} {
      set along [expr {-$along}]
    }
    if {!$outward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap k $keyed {lindex $k 2}]
}

# A band goes out from the edge on one half and comes back on the other,
# so that both ends of the chain stay near the scan ports
proc band_order {members} {
  set sorted [lsort -real -index 1 $members]
  set half [expr {[llength $sorted] / 2}]
  set out [snake_order [lrange $sorted 0 [expr {$half - 1}]] 1]
  set back [snake_order [lrange $sorted $half end] 0]
  return [concat $out $back]
}

# Chains whose scan_in drives nothing yet
set open {}
foreach bit [port_bits $block scan_in] {
  lassign $bit index bterm
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend open $index
  }
}
if {[llength $open] != [llength $chain_clocks]} {
  error "scan stitch: [llength $open] open scan_in bits for [llength $chain_clocks] chains"
}
set scan_ins [dict create]
foreach bit [port_bits $block scan_in] {
  dict set scan_ins {*}$bit
}
set scan_outs [dict create]
foreach bit [port_bits $block scan_out] {
  dict set scan_outs {*}$bit
}

# Scan flops by clock, placed along and away from the port edge
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  switch $port_edge {
    north {set along $x; set away [expr {-$y}]}
    south {set along $x; set away $y}
    west {set along $y; set away $x}
    east {set along $y; set away [expr {-$x}]}
    default {error "scan stitch: unknown port edge $port_edge"}
  }
  dict lappend flops $clock [list $inst $along $away]
}
foreach clock [dict keys $flops] {
  if {[lsearch -exact $chain_clocks $clock] < 0} {
    error "scan stitch: [llength [dict get $flops $clock]] scan flops on '$clock' have no chain"
  }
}

# Equal bands along the edge, one chain each
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set bits {}
  foreach index $open chain_clock $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend bits $index
    }
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set chain_count [llength $bits]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $count / $chain_count}]
    set last [expr {($k + 1) * $count / $chain_count - 1}]
    lappend chains [list [lindex $bits $k] [band_order [lrange $members $first $last]]]
  }
}

proc drop_unused_tie {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Stitch: scan_in to SI, QN to the next SI, last QN to scan_out
foreach chain $chains {
  lassign $chain index order
  set order [keep_sync_off_end $order]
  set net [[dict get $scan_ins $index] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
  }

  set port [dict get $scan_outs $index]
  set old [$port getNet]
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      drop_unused_tie $tie
    }
    odb::dbNet_destroy $old
  }
  puts "scan stitch: chain $index, [llength $order] flops"
}

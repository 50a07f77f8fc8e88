# Scan chains stitched again along the clock tree's leaves, before timing repair

source [file join [file dirname [info script]] scan_helpers.tcl]

set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Spare flops stand on no chain and keep their tied inputs
proc is_scan_flop {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]]
    && ![string match spare_* [$inst getName]]}]
}

# Repair leaves buffers and inverter pairs on some links
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# Flops of a chain, from the net at scan_in through buffers and inverters
proc chain_flops {net} {
  set order {}
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend order $inst
        set next [[$inst findITerm QN] getNet]
        if {$next ne "NULL"} {
          lappend todo $next
        }
      } elseif {$pin eq "A" && [is_buffer $inst] && ![$iterm isOutputSignal]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend todo $out
        }
      }
    }
  }
  return $order
}

# Net that feeds the first SI: scan_in's own net or its port buffer's output
proc head_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [is_buffer $inst]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Input pin that the last QN drives: scan_out itself or its port buffer
proc tail_term {bterm} {
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    return [list iterm [[$driver getInst] findITerm A]]
  }
  return [list bterm $bterm]
}

# Chains as the first stitch left them
set chains {}
set total 0
foreach bit [port_bits $block scan_in] {
  lassign $bit index bterm
  set outs [dict create {*}[join [port_bits $block scan_out]]]
  set head [head_net $bterm]
  set flops [chain_flops $head]
  lappend chains [list $index $head [tail_term [dict get $outs $index]] [llength $flops]]
  incr total [llength $flops]
  foreach flop $flops {
    set on_chain([$flop getName]) 1
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![info exists on_chain([$inst getName])]} {
      error "scan restitch: [$inst getName] is on no chain"
    }
  }
}
if {$total != $scan_flops} {
  error "scan restitch: $total flops on the chains, $scan_flops scan flops"
}

# Leaves along the strip, by the mean position of their flops, in the
# direction of the longer side of the core. The first stitch came before the
# tree, so neighbours often hung on different leaves and each such link
# needed hold buffers for the skew between them. Walking leaf by leaf leaves
# only a few links across leaves.
set core [$block getCoreArea]
set along [expr {[$core dy] >= [$core dx] ? 1 : 0}]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set keyed {}
dict for {leaf flops} $leaves {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex [location $flop] $along]}]
  }
  lappend keyed [list [expr {$sum / [llength $flops]}] $leaf]
}

# Within a leaf, nearest flop next, from the end of the leaf before
set order {}
set last {}
foreach entry [lsort -real -index 0 $keyed] {
  set rest [dict get $leaves [lindex $entry 1]]
  while {[llength $rest]} {
    set best 0
    if {[llength $last]} {
      set nearest Inf
      for {set k 0} {$k < [llength $rest]} {incr k} {
        lassign [location [lindex $rest $k]] x y
        set gap [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        if {$gap < $nearest} {
          set nearest $gap
          set best $k
        }
      }
    }
    set flop [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lappend order $flop
    set last [location $flop]
  }
}

# Old links off
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
  }
}
foreach chain $chains {
  lassign [lindex $chain 2] kind term
  if {$kind eq "iterm"} {
    $term disconnect
  }
}

# New links: equal shares of the walk, in the order of the scan_in bits
set count [llength $order]
set chain_count [llength $chains]
set links 0
set shared 0
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $chains $k] index head tail
  set first [expr {$k * $count / $chain_count}]
  set end [expr {($k + 1) * $count / $chain_count - 1}]
  set flops [keep_sync_off_end [lrange $order $first $end]]
  set net $head
  set leaf ""
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set clock [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne ""} {
      incr links
      if {$clock eq $leaf} {
        incr shared
      }
    }
    set leaf $clock
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $qn connect $net
    }
  }
  lassign $tail kind term
  if {$kind eq "iterm"} {
    $term connect $net
  } else {
    set old [$term getNet]
    $term connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan restitch: chain $index, [llength $flops] flops"
}

# Buffers that served only the old links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0
      && [string match *_scan_qn [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

puts "scan restitch: $shared of $links links within one leaf, [dict size $leaves] leaves, $removed buffers removed"

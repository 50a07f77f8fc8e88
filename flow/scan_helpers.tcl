# Scan port bits and chain order, shared by the first stitch and the one
# after the clock tree

proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lsort -integer -index 0 $bits]
}

# A chain must not end on a synchronizer's first stage (stage1 in the
# synchronizer wrappers), so such a flop moves one place up
proc keep_sync_off_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k > 0} {incr k -1} {
    if {![string match *stage1* [[lindex $order $k] getName]]} {
      break
    }
  }
  if {$k != $last} {
    set tail [lindex $order $k]
    set order [lreplace $order $k $k]
    lappend order $tail
  }
  return $order
}

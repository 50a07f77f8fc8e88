# SRAM clock pins come off the clock net while the tree is built. The tree
# builder would give them a macro tree of their own, clocked well before
# the registers around them.

set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "sram clock: [dict size $::sram_clock_nets] SRAM clock pins detached"

# Scan flops in place of the plain flops, run after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable [$scan_port getNet]

# The scan twins have two more pins, so swapMaster refuses them. Each flop
# is rebuilt under its own name instead.
proc replace_flop {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      [$flop findITerm $pin] connect [$iterm getNet]
    }
  }
  set q [$inst findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} {
    # Q-only flop: QN through an inverter keeps the polarity
    set vt [lindex [split [[$inst getMaster] getName] _] end]
    set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt]
    set wire [odb::dbNet_create $block "${name}_qn"]
    set restore [odb::dbInst_create $block $inverter "${name}_q"]
    [$flop findITerm QN] connect $wire
    [$restore findITerm A] connect $wire
    [$restore findITerm Y] connect [$q getNet]
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $flop rename $name
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive vt]} {
    replace_flop $inst [$db findMaster SDF${edge}x${drive}_$vt] $scan_enable
    incr swapped
  } elseif {[regexp {^DFF([HL])Qx4_(ASAP7_75t_[A-Z]+)$} $master -> edge vt]} {
    replace_flop $inst [$db findMaster SDF${edge}x4_$vt] $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}

if {[llength $refused] > 0} {
  error "scan swap: no scan twin for [llength $refused] registers: [lrange $refused 0 9]"
}
puts "scan swap: $swapped flops replaced by scan flops"

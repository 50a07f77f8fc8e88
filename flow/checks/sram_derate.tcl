# Reads one lane netlist and one constraint file, and says whether the read stopped

foreach lib $::env(DERATE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(DERATE_NETLIST)
link_design $::env(DERATE_TOP)

# Macro instances by master
set masters {}
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
  dict incr masters [get_property $macro ref_name]
}
dict for {master count} $masters {
  puts "sram derate: $count instances of $master"
}
if {[dict size $masters] == 0} {
  puts "sram derate: no macro instance in $::env(DERATE_NETLIST)"
  exit 2
}

# The constraints stop with an error on a macro outside their list. It is
# caught so that either timer logs the same line and exits 1.
if {[catch {read_sdc $::env(DERATE_SDC)} message]} {
  puts "sram derate: read stopped: $message"
  exit 1
}
puts "sram derate: $::env(DERATE_SDC) read cleanly at grade [expr {[info exists ::env(DWE_GRADE)] ? $::env(DWE_GRADE) : {(unset)}}]"
exit 0

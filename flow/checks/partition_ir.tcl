# Supply network of the top for the partition IR check, in OpenROAD

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layer and cut resistances (ohm per square, ohm per cut)
foreach {layer ohms} $::env(IR_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

# Power of each instance, the partitions' from their own runs
set file [open $::env(IR_POWER)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name watts
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}
close $file

# Outline of every partition
set file [open $::env(IR_OUT)/partitions.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {dwe_lane dwe_peak}} {
    set box [$inst getBBox]
    puts $file "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $file

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# The deck holds the resistors only: the SPICE writer stops at the sinks
# (map::at), after the network is out
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv
  catch {write_pg_spice -net $net -vsrc $::env(IR_OUT)/$net.vsrc $::env(IR_OUT)/$net.sp}
}

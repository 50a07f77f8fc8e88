# Partition grid: rails on M1 and M2, straps and pins on M5

source [file join [file dirname [info script]] pdn_rails.tcl]

# Standard cell rows
core_rails M5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply stripes on M4, met by the M5 straps that cross them
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [lsort -unique $rams] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}

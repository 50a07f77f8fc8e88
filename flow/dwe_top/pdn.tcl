# Top grid: rails and M5 straps in the top's own rows, mesh on M8 and M9
# over everything, partitions met at their M5 pins

source [file join [file dirname [info script]] .. pdn_rails.tcl]

# Standard cell rows and the mesh
core_rails M9
# M8 at half the M9 pitch, with its pairs placed so that the peak's centre
# row lies between a VSS and a VDD strap: sign-off draws each partition's
# current from that row of its M5 pins, so every um of 0.12 um M5 between
# the row and a stack counts
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 keep one column of cuts 80 nm apart and six rows:
# pdngen's own arrays put V6 cuts 34 nm apart (the deck wants 45) and made
# M6 pads 1.6 um tall (at most 0.64)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
# The default via array on M8 to M9 breaks the cut spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 straps are their supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {dwe_lane dwe_peak} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6

# Aiding table supply stripes on M4
define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid table -layers {M4 M5}

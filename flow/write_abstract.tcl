# Partition views for the top at one corner: Liberty from constraints without
# a driving cell on the clock, and the LEF outline with its pins

source $::env(SCRIPTS_DIR)/load.tcl

set stage 3_place
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
set view_corner $::env(ABSTRACT_CORNER)
set folder $::env(ABSTRACT_DIR)
set design $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $view_corner -library_name ${design}_$view_corner \
  $folder/${design}_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

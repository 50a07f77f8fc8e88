# Picture of the placed level from its DEF, without the power grid

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# At 0.2 um a pixel a cell row is just drawn
save_image -resolution 0.2 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(REPORTS_DIR)/3_place.png

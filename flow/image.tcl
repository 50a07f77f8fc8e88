# Picture of a level from the DEF of a stage (the placed one by default),
# without the power grid

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set stage 3_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_def $::env(RESULTS_DIR)/$stage.def

# At 0.2 um a pixel a cell row is just drawn
save_image -resolution 0.2 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(REPORTS_DIR)/$stage.png

# One level's routed layout in the timer, with a library set and parasitics
# for each corner named in HANDOFF_CORNERS

suppress_message STA 1212

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_def $::env(HANDOFF_DEF)

foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Both forms are read as sign-off reads the source form: from the mode
# variable, with the clock tree built and scan_en held by case analysis
array unset ::env SDC_*
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1

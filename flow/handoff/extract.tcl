# Parasitics of a routed level from the kit's extraction rules, with the
# kit's via resistances

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The kit gives cut resistances only to the layout tool's estimator
# (kilo-ohm), and the extractor takes them from the technology's layers (ohm)
set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rules] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilo_ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $rules

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)

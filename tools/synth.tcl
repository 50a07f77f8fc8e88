# Synthesis of one level at the slow corner (called from tools.mk)

set design $env(DESIGN)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# Libraries: LVT first, which gives the units, then SLVT, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Wires of the kit for the layout estimate
read_lef $env(SYNTH_LEFS)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Cell choice
# Only flops with a scan twin are left: DFFHQNx1 to x3 become SDFHx1 to x3
# after the floorplan. DFFHQx4 has a true Q and no such twin, and the
# asynchronous, falling-edge and latch cells have none either. Scan flops and
# clock gates come only from the RTL and the scan step.
set_dont_use $env(SYNTH_DONT_USE)

# Registers as written
# Registers keep their RTL names and polarity, and constant or equal ones
# stay, so that sign-off can pair every flop with the RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources
read_rtl -top $design $env(SYNTH_RTL)
set_reset_inputs $env(SYNTH_RESETS)
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}

# Constraints of the functional mode
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# Clock gates
# An instantiated gate whose enable is constant would be removed, and every
# gate of the RTL must reach the layout for scan and sign-off.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Margin for the layout
# Paths between registers get 5% on top of the constraints' derate.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/electrical.txt
report_memories > $out/memories.txt

# Peak partition, modes func and shift (ps, fF)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Speed grade: the release runs at 1,000 ps. DWE_GRADE = 1100, a Tcl or
# environment variable (sign-off's [[mode]] vars, or the flow's environment),
# gives the 1.1 GHz grade its 909 ps and its own budgets (doc/budgets.rst).
# Any other grade stops the read.
set grade 1000
if {[info exists ::DWE_GRADE]} {
  set grade $::DWE_GRADE
} elseif {[info exists ::env(DWE_GRADE)]} {
  set grade $::env(DWE_GRADE)
}
# Core period and port budgets of each grade (ps)
set budget [dict get {
  1000 {period 1000 res 570 ctl 600 sts 580 eg_in 570 eg_out 570}
  1100 {period 909 res 490 ctl 580 sts 590 eg_in 600 eg_out 600}
  wide {period 1000 res 570 ctl 600 sts 580 eg_in 570 eg_out 570}
} $grade]

# clk
set clk_period [expr {$mode eq "shift" ? 10000 : [dict get $budget period]}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's tree delivers clk to the peak pin near the spine at this latency
# (doc/budgets.rst).
set_clock_latency -source 225 [get_clocks clk]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM derate
# Macros with only a typical view get the derate: the map macros, when a
# session loads them. A macro instance of any other master stops the read, so
# that none is timed without it.
set typical_only_macros {fakeram7_256x32}
foreach macro $typical_only_macros {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
  }
}
foreach macro_inst [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
  set macro_master [get_property $macro_inst ref_name]
  if {$macro_master ni $typical_only_macros} {
    error "[get_full_name $macro_inst]: macro $macro_master has no SRAM derate in this constraint set"
  }
}

# Mode select
# The layout flow sets SDC_FREE_SCAN_EN and leaves scan_en free, so that the
# shift paths get hold repair in the same runs as the functional ones.
if {![info exists ::env(SDC_FREE_SCAN_EN)]} {
  # scan_en is held at 0 in func and at 1 in shift
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # scan_en is static in func mode and only switches on the 10 ns shift
  # clock, where it has at least half the period after its budget. Five
  # cycles here stay inside that and keep the one-cycle func budget of the
  # ports from binding a wire that crosses the die.
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  # Hold stays on the launch edge, where the shift paths are repaired
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# Port drivers and loads
# The egress outputs reach the die edge through one top port buffer, so they
# see the top's load. Other outputs drive a top wire to the next repeater.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 [all_outputs]
set_load 5 [get_ports eg_*]

# Budgets count from the mean clock arrival at the peak registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# East bus station to peak input register
set_input_delay {*}$outside -max [dict get $budget res] [get_ports res_*]
set_input_delay {*}$outside -min 0 [get_ports res_*]

# Sequencer to peak, reset register likewise, from the west strip
set inputs [get_ports {ctl_* rst_n}]
set_input_delay {*}$outside -max [dict get $budget ctl] $inputs
set_input_delay {*}$outside -min 0 $inputs

# Peak status to sequencer
set_output_delay {*}$outside -max [dict get $budget sts] [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# East edge: the top's 500 ps, its port buffer and the skew between levels
set_input_delay {*}$outside -max [dict get $budget eg_in] [get_ports eg_ready]
set_input_delay {*}$outside -min 0 [get_ports eg_ready]
set outputs [get_ports {eg_valid eg_data eg_kind eg_last}]
set_output_delay {*}$outside -max [dict get $budget eg_out] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains and enable, half a period on each side
set scan_budget [expr {$clk_period / 2}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Namangan-DWE top level, modes func and shift (ps, fF)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Speed grade: the release runs at 1,000 ps. DWE_GRADE = 1100, a Tcl or
# environment variable (sign-off's [[mode]] vars, or the flow's environment),
# gives the 1.1 GHz grade its 909 ps and its own budgets (doc/budgets.rst);
# DWE_GRADE = m256, the derivative M256, runs at 1,000 ps. Any other grade
# stops the read.
set grade 1000
if {[info exists ::DWE_GRADE]} {
  set grade $::DWE_GRADE
} elseif {[info exists ::env(DWE_GRADE)]} {
  set grade $::env(DWE_GRADE)
}
# Core period of each grade (ps). The top's port budgets are the
# specification's, in ns at the die edge, and the same for every grade.
set budget [dict get {
  1000 {period 1000}
  1100 {period 909}
  m256 {period 1000}
  wide {period 1000}
} $grade]

# clk
set core_period [dict get $budget period]
set clk_period [expr {$mode eq "shift" ? 10000 : $core_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_reg
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Register port crossings
# clk and clk_reg are asynchronous. The request and acknowledge levels pass
# two-flop synchronizers, and address, data and read data are held while the
# level that qualifies them is high. One core period bounds every path across,
# so the held bits arrive together, well before the synchronized level.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM derate
# Macros with only a typical view get the derate: the aiding table's and,
# when the chip is timed flat, the partitions' macros, whichever a session
# loads. A macro instance of any other master stops the read, so that none is
# timed without it.
set typical_only_macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_256x256}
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
  # scan_en also reaches the clk_reg chain, where the crossing bound of one
  # core period would take over from the cycles above. It switches there on
  # the same shift clock, so it gets the same five core periods.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers of each clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Hold budget of the clk inputs that the top's own registers capture. Read
# on the whole chip, these budgets count from the mean clk arrival over the
# partitions' registers too, which the release's flat run put 24 ps (SS) and
# 19 ps (FF) earlier than the top's own. The layout flow sets
# SDC_INPUT_HOLD_MARGIN and repairs these inputs' hold against a budget that
# much earlier, so that they hold read either way; sign-off and the flat run
# read the budget itself. reg_* count from clk_reg, whose registers are all
# the top's, and eg_ready is captured inside the peak, whose port group
# holds flat.
set core_min 0
if {[info exists ::env(SDC_INPUT_HOLD_MARGIN)]} {
  set core_min [expr {-$::env(SDC_INPUT_HOLD_MARGIN)}]
}

# Asynchronous resets
# rst_n and rst_reg_n assert at any time and reach only the first stage of
# their reset synchronizers, so they get a bound and no hold check. The zero
# input delay only names the launching clock, without which the timer leaves
# the first stages unconstrained and the bound unused.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports rst_reg_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion, no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n]
# Asynchronous assertion, no hold relation to clk_reg
set_false_path -hold -from [get_ports rst_reg_n]

# West edge, ingress
set inputs [get_ports {ig_valid ig_data ig_tag}]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min $core_min $inputs
set_output_delay {*}$core -max 450 [get_ports ig_ready]
set_output_delay {*}$core -min 0 [get_ports ig_ready]

# East edge, egress
set_input_delay {*}$core -max 500 [get_ports eg_ready]
set_input_delay {*}$core -min 0 [get_ports eg_ready]
set outputs [get_ports {eg_valid eg_data eg_kind eg_last}]
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs

# North edge, register port on clk_reg
set inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$register -max 4500 $inputs
set_input_delay {*}$register -min 0 $inputs
set outputs [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register -max 4500 $outputs
set_output_delay {*}$register -min 0 $outputs

# South edge, scan enable and the clk chains, 40% of the period on each side
set scan_budget [expr {$clk_period * 2 / 5}]
set core_chains {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_chains $chain
}
set inputs [get_ports [concat scan_en [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]]
set_input_delay {*}$core -max $scan_budget $inputs
set_input_delay {*}$core -min $core_min $inputs
set outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set_output_delay {*}$core -max $scan_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# South edge, the clk_reg chain on its own clock
set_input_delay {*}$register -max 4000 [get_ports {scan_in[24]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[24]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[24]}]

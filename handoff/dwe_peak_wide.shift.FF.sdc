# Peak partition, mode shift at FF (ps, fF)
# Written from dwe_peak.sdc by flow/handoff/write_sdc.tcl for the routed layout
# with DEF sha256 78b3cf81e254. Port delays count from the register
# clock pin whose arrival lies nearest the mean at FF.

set_units -time ps -capacitance fF

# Speed grade: the release runs at 1,000 ps. DWE_GRADE = 1100, a Tcl or
# environment variable (sign-off's [[mode]] vars, or the flow's environment),
# gives the 1.1 GHz grade its 909 ps and its own budgets (doc/budgets.rst).
# Any other grade stops the read.
# Core period and port budgets of each grade (ps)
# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's tree delivers clk to the peak pin near the spine at this latency
# (doc/budgets.rst).
set_clock_latency -source 225 [get_clocks clk]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Mode select
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# The egress outputs reach the die edge through one top port buffer, so they
# see the top's load. Other outputs drive a top wire to the next repeater.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 [all_outputs]
set_load 5 [get_ports eg_*]

# Budgets count from the mean clock arrival at the peak registers
set_propagated_clock [get_clocks clk]

# East bus station to peak input register
set_input_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -max 570 [get_ports res_*]
set_input_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -min 0 [get_ports res_*]

# Sequencer to peak, reset register likewise, from the west strip
set_input_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -max 600 [get_ports {ctl_* rst_n}]
set_input_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -min 0 [get_ports {ctl_* rst_n}]

# Peak status to sequencer
set_output_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -max 580 [get_ports sts_*]
set_output_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -min 0 [get_ports sts_*]

# East edge: the top's 500 ps, its port buffer and the skew between levels
set_input_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -max 570 [get_ports eg_ready]
set_input_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -min 0 [get_ports eg_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -max 570 [get_ports {eg_valid eg_data eg_kind eg_last}]
set_output_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -min 0 [get_ports {eg_valid eg_data eg_kind eg_last}]

# Scan chains and enable, half a period on each side
set_input_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -max 5000 [get_ports {scan_en scan_in}]
set_input_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -min 0 [get_ports {scan_en scan_in}]
set_output_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -max 5000 [get_ports scan_out]
set_output_delay -clock clk -reference_pin [get_pins {u_sort.sorted_state[6]$_DFF_P_/CLK}] -min 0 [get_ports scan_out]

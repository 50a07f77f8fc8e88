# Hypothesis lane, mode func at FF (ps, fF)
# Written from dwe_lane.sdc by flow/handoff/write_sdc.tcl for the routed layout
# with DEF sha256 137bdf28c244. Port delays count from the register
# clock pin whose arrival lies nearest the mean at FF.

set_units -time ps -capacitance fF

# Speed grade: the release runs at 1,000 ps. DWE_GRADE = 1100, a Tcl or
# environment variable (sign-off's [[mode]] vars, or the flow's environment),
# gives the 1.1 GHz grade its 909 ps and its own budgets (doc/budgets.rst);
# DWE_GRADE = m256 gives the derivative M256's lane its own budgets at
# 1,000 ps. Any other grade stops the read.
# Core period and port budgets of each grade (ps)
# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's tree delivers clk to every lane pin at this latency, and the top
# balances its bus stations to the lane registers behind it (doc/budgets.rst).
# The derivative M256's lane has a tree about 55 ps shorter than release
# 1.3's, so its pins take clk that much later, which keeps its registers at
# release 1.3's arrival beside the reused peak.
set_clock_latency -source 240 [get_clocks clk]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Mode select
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the lane registers
set_propagated_clock [get_clocks clk]

# West bus station to lane input register, reset register likewise
set_input_delay -clock clk -reference_pin [get_pins {u_sums.cand[443]$_DFF_P_/CLK}] -max 530 [get_ports {cell_* rst_n}]
set_input_delay -clock clk -reference_pin [get_pins {u_sums.cand[443]$_DFF_P_/CLK}] -min 0 [get_ports {cell_* rst_n}]

# Lane output register to east bus station
set_output_delay -clock clk -reference_pin [get_pins {u_sums.cand[443]$_DFF_P_/CLK}] -max 600 [get_ports res_*]
set_output_delay -clock clk -reference_pin [get_pins {u_sums.cand[443]$_DFF_P_/CLK}] -min 0 [get_ports res_*]

# Scan chains and enable, half a period on each side
set_input_delay -clock clk -reference_pin [get_pins {u_sums.cand[443]$_DFF_P_/CLK}] -max 500 [get_ports {scan_en scan_in}]
set_input_delay -clock clk -reference_pin [get_pins {u_sums.cand[443]$_DFF_P_/CLK}] -min 0 [get_ports {scan_en scan_in}]
set_output_delay -clock clk -reference_pin [get_pins {u_sums.cand[443]$_DFF_P_/CLK}] -max 500 [get_ports scan_out]
set_output_delay -clock clk -reference_pin [get_pins {u_sums.cand[443]$_DFF_P_/CLK}] -min 0 [get_ports scan_out]

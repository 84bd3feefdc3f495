# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# MODE
# Shift mode holds scan_en and test_mode high: every flop takes its scan
# input, resets stay released and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/dhz_common.sdc

# SCAN PORTS
set shift_budget 10.0                        ;# a quarter of the shift period
port_budget $clk_reference $clk_scan_inputs $clk_scan_outputs $shift_budget $shift_budget
port_budget $pclk_reference $pclk_scan_inputs $pclk_scan_outputs $shift_budget $shift_budget

# FUNCTIONAL PORTS
# The functional ports keep their budgets, which hold easily at the shift period.
port_budget $clk_reference $pixel_inputs $pixel_outputs 3.75 3.35
port_budget $pclk_reference $apb_inputs $apb_outputs 10.0 10.0

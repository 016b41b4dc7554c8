# Functional mode of the budget case, with test_mode low as in func.sdc
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_case_analysis 0 [get_ports test_mode]

set_input_delay -clock clk 300 [get_ports {capture_enable near_in}]
set_output_delay -clock clk 300 [get_ports near_out]

source tests/cases/checks/flat_timing_budget_reread_ports.sdc

# Functional mode of the clock controller case, with test_mode low as in func.sdc
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

set_input_delay -clock clk 300 [get_ports {capture_enable data_in}]
set_output_delay -clock clk 300 [get_ports data_out]

# bypass_in reaches the capturing register only while test_mode is high. Its late arrival fails
# setup if the check lets test_mode go free.
set_input_delay -clock clk 800 [get_ports bypass_in]

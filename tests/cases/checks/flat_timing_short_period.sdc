# Functional mode of the small bank at a 40 ps period, which no register path can meet
create_clock -name clk -period 40 [get_ports clk]
create_clock -name tck -period 40 [get_ports tck]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 10 [get_ports {enable scan_in}]
set_output_delay -clock tck 10 [get_ports scan_out]

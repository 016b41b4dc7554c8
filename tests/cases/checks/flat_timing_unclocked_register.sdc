# Shift mode of the small bank. tck gets no clock, so flop2 is a register that no edge reaches,
# while flop1 behind the clock gate must still be timed.
create_clock -name clk -period 4000 [get_ports clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk 1500 [get_ports {enable scan_in}]
set_output_delay -clock clk 1500 [get_ports scan_out]

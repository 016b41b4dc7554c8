# Bank partition: scan shift, the partition's phase of the 250 MHz tester clock
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# test_mode and scan_en stay high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester's 1.0 ns of the cycle plus 0.5 ns across the top's spine
set scan_port_delay 1500

source constraints/wmu_bank/common.sdc

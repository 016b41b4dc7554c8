# Bank partition: functional mode
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# The tester holds test_mode and scan_en low in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan ports carry nothing here and keep the shift mode's share of the cycle.
set scan_port_delay 310

source constraints/wmu_bank/common.sdc

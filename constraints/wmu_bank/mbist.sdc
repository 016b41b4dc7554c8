# Bank partition: MBIST
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# The march runs on clk with test_mode low, so the bank sees the functional clocking.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_port_delay 310

source constraints/wmu_bank/common.sdc

# Bank partition: scan capture
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Launch and capture pulses come at speed after scan_en has fallen, with test_mode high throughout.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_port_delay 310

source constraints/wmu_bank/common.sdc

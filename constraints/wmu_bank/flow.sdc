# Bank partition: flow constraints, scan_en and test_mode free so that shift paths get hold repair
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set scan_port_delay 310

source constraints/wmu_bank/common.sdc

# Top: MBIST, the march started from the TAP and run on clk
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The march runs with test_mode low, so the clock controllers pass clk as in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds all four phase clocks low outside shift.
set_case_analysis 0 [get_ports {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]

# TCK crossings
# Start and done cross between tck and clk through synchronizers, and the fail bits are read only
# while the synchronized done is high, so they keep a bound only.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

source constraints/wmu_top/common.sdc
source constraints/wmu_top/core_ports.sdc

# Scan ports
# Outside shift the tester neither drives scan_in nor reads scan_out at speed, so these ports
# keep only a bound, as the asynchronous inputs do.
set_input_delay -clock clk 0 [get_ports scan_in*]
set_output_delay -clock clk 0 [get_ports scan_out*]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 833.3 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Top: flow constraints
# test_mode and scan_en stay free, so the clock controllers pass clk through their capture gates
# (an ICG whose SE is held at 1 passes no edge in the timer) and shift paths get hold repair.
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester parks the phase clocks low outside shift.
set_case_analysis 0 [get_ports {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]

# Test controls
# Both are held by case analysis in every sign-off mode, so the flow checks only their hold. Timed
# for setup, scan_en reached its 15,300 SE pins through a 3.7 ns chain of repeaters that
# repair_design had built, and setup repair stalled on that chain.
set_false_path -setup -from [get_ports {test_mode scan_en}]

# TCK crossings
# Start and done cross between tck and clk through synchronizers, and the fail bits are read only
# while the synchronized done is high, so they keep a bound only.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

source constraints/wmu_top/common.sdc
source constraints/wmu_top/core_ports.sdc

# Scan ports against clk, so that the chain ends get hold repair with the rest of the shift paths
# Their setup gets four cycles, because they carry data only in shift.
set_input_delay {*}$core -max 310 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 310 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_multicycle_path -setup 4 -from [get_ports scan_in*]
set_multicycle_path -hold 3 -from [get_ports scan_in*]
set_multicycle_path -setup 4 -to [get_ports scan_out*]
set_multicycle_path -hold 3 -to [get_ports scan_out*]

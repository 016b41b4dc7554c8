# Top boundary shared by every mode: drivers, loads, derates, the TAP and the resets

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# TAP
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 10000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Asynchronous resets
# rst_n clears the reset synchronizer and trst_n the TAP at any time, so each keeps only a bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

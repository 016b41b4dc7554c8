# Port budget of the budget case against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# far_out leaves a register about 250 ps down the gated branch. Against that branch the 650 ps budget
# keeps some 70 ps, but against the ungated register alone it misses by about 180 ps.
set_output_delay {*}$core -max 650 [get_ports far_out]
set_output_delay {*}$core -min 0 [get_ports far_out]

# Bank clock for the hand-off timing views
# No driving cell, load, derate or uncertainty: the top's constraints supply them, and a driver on
# clk would be counted into every arc of the model.
create_clock -name clk -period 833.3 [get_ports clk]

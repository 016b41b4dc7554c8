# Bank clock for its timing views
# No driving cell, load or derate here: the top's SDC supplies all three, and a driver on clk
# would be counted into every arc of the model.
create_clock -name clk -period 833.3 [get_ports clk]

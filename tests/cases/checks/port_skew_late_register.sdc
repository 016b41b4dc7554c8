# The clock buffer in front of the bank's idle register is made twenty times slower, which puts that
# register and its neighbours on the same buffer far past the 30 ps allowed at a port
set clock_pin [lindex [get_pins {idle*/CLK}] 0]
set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
set_timing_derate -early -cell_delay 20.0 $buffer
set_timing_derate -late -cell_delay 20.0 $buffer

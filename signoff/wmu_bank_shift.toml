# Shift IR workload: chains at 250 MHz, SRAMs idle
[power]
workload = "test=shift,period_ns=4.0"
mode = "shift"
macro_mw.fakeregfile_128x64 = 0.2
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Functional-peak IR workload: every SRAM active
[power]
workload = "test=peak"
macro_mw.fakeregfile_128x64 = 2.5
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

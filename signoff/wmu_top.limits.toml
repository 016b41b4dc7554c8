# Write-merge unit top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000                     # twice the 18,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                 # top share; 0.4 in each partition + 2.0 = 2.4% = 3% at 1.25 times each workload

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8333             # crossings between clk and tck, and asynchronous resets

# Core clock, 9.6 Gb/s / 8 = 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# 250 MHz tester clock, four phases on four pins
[[timing.clock]]
name = "scan_*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# IEEE 1149.1 test clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# TAP
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Client request links and the result link to the NoC
[[timing.port]]
name = ["cl0_*", "cl1_*", "rsp_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Snoop link from and to the home agent
[[timing.port]]
name = ["snp_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Writeback link to the last-level cache
[[timing.port]]
name = ["wb_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# L2 fill bus through each column
[[timing.port]]
name = ["l2f_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Scan shift at 250 MHz: tester budget against each chain's phase
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Two requests per cycle delivered to the banks in the sustained workload
[[goal]]
figure = "bench_min_top_ops_per_kcycle"
min = 2000

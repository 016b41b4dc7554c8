# Write-merge unit bank partition: the specification's limits.
# Port budgets of the partition follow from the top's floorplan and are kept in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 52000                     # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.4                 # partition share; 0.4 + 2.0 at the top = 2.4% = 3% at 1.25 times each workload

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 9.6 Gb/s / 8 = 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# Scan shift: the partition's phase of the 250 MHz tester clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# One operation per cycle on a run of partial writes to one line
[[goal]]
figure = "bench_min_bank_ops_per_kcycle"
min = 1000

# Atomic result out of the bank at most six cycles after the request enters it
[[goal]]
figure = "bench_max_atomic_latency_cycles"
max = 6

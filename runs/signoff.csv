name,figure,value
wmu_bank-peak,bench_atomic_latency_cycles,5
wmu_bank-peak,bench_bank_ops_per_kcycle,1000
wmu_bank-peak,bench_cycles,3267
wmu_bank-peak,bench_steady_end_ns,2703
wmu_bank-peak,bench_steady_start_ns,201
wmu_bank-peak,cell_area_um2,5809.63
wmu_bank-peak,core_area_um2,16374.1
wmu_bank-peak,die_area_um2,16932
wmu_bank-peak,excepted_endpoints,0
wmu_bank-peak,exceptions,8
wmu_bank-peak,hold_slack_ns,0.005962
wmu_bank-peak,period_ns,0.8333
wmu_bank-peak,power_mw,131.46
wmu_bank-peak,setup_slack_ns,-0.020927
wmu_bank-peak,synth_cells,29954
wmu_bank-peak,timed_endpoints,73352
wmu_bank-peak,wire_length_um,440746

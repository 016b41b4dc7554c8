# Bank RTL, in compile order
BANK_RTL = wmu_pkg.sv wmu_sync.sv wmu_clock_gate.sv wmu_rf_128x64.sv wmu_fill_stage.sv wmu_mbist.sv \
           wmu_bank_ingress.sv wmu_bank_snoop_in.sv wmu_bank_lookup.sv wmu_bank_atomic.sv wmu_bank_merge.sv \
           wmu_bank_queue.sv wmu_bank_out.sv wmu_bank.sv

# Hooks ahead of global and of detailed placement: bank regions, then output port registers
source $::env(PROJECT_DIR)/flow/wmu_top/bank_regions.tcl
source $::env(PROJECT_DIR)/flow/wmu_top/preplace.tcl

# Floorplan
# The die follows the bank abstract (plan.tcl): 12 um edge channels, two bank columns and a 200 um
# spine across, four bank rows with channels of at most 12 um down. Pins and tracks line up.
export DIE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl $(BANK_VIEWS)/wmu_bank.lef die)
export CORE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl $(BANK_VIEWS)/wmu_bank.lef core)
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: four chains of the top's own flops on scan_in[35:32] and scan_out[35:32], phase 0 but for the start registers below.
# Flops are swapped here and stitched after global placement.
# The TAP runs on tck, the reset synchronizer and the partitions' reset registers on other
# branches, and the capture controller on the free clk, so none of them may join a chain.
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32
export SCAN_EXCLUDE = u_tap.* u_rst_sync.* u_occ.* u_mbist_ctl.u_start_sync.* u_mbist_ctl.u_done_sync.*
# The per-partition MBIST start registers run on their partition's phase clock (phase 3 for w3
# and e1, 2 for w2 and e0, 1 for w1 and e3). Those on phases 1 to 3 lead their chain, latest phase
# first, so that each shifts after the flop it feeds.
export SCAN_HEAD = u_mbist_ctl.g_bank*3*.start* u_mbist_ctl.g_bank*5*.start* \
  u_mbist_ctl.g_bank*2*.start* u_mbist_ctl.g_bank*4*.start* u_mbist_ctl.g_bank*1*.start* u_mbist_ctl.g_bank*7*.start*

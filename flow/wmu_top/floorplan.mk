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

# Scan: four chains of the top's own flops on scan_in[35:32] and scan_out[35:32], phase 0.
# Flops are swapped here and stitched after global placement.
# The TAP runs on tck, the reset synchronizer and the partitions' reset registers on other
# branches, and the capture controller on the free clk, so none of them may join a chain. Nor may
# the per-partition MBIST start registers, which run on their partition's phase: in a phase-0 chain
# a later phase takes its neighbour's new bit in the same shift cycle, and at the chain's head the
# tester's new bit (runs 070 and 072).
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32
export SCAN_EXCLUDE = u_tap.* u_rst_sync.* u_occ.* u_mbist_ctl.u_start_sync.* u_mbist_ctl.u_done_sync.* \
  u_mbist_ctl.g_bank*.start*

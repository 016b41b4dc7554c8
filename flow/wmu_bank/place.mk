# Global placement, then scan stitching on the placed flops
# Routability mode is off: on this floorplan it spent 270 s and left the same overflow (run 004).
# At 0.60 the logic packed to 60% on the spine side, and detailed route took over two hours on
# Metal2 (run 011).
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 4

# Detailed placement and setup repair on the worst tenth of the failing endpoints
export TNS_END_PERCENT = 10
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl

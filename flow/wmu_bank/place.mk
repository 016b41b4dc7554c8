# Global placement, then scan stitching on the placed flops
# Routability mode is off: on this floorplan it spent 270 s and left the same overflow (run 004).
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 4

# Detailed placement and setup repair on the worst tenth of the failing endpoints
export TNS_END_PERCENT = 10
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl

# Placement, then setup repair on the worst tenth of the failing endpoints
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export TNS_END_PERCENT = 10
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl

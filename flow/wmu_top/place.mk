# Placement, then setup repair on the worst tenth of the failing endpoints
export PLACE_DENSITY = 0.50
# Routability and timing modes are off. With routability on, global placement took 23 minutes and
# the route still needed ten rounds to clear its overflow. Timing mode stopped in its rebuffering
# (RSZ-2008, wire step options empty) on an input port buffer, so setup is repaired after
# detailed placement instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
# Link port registers go under their pins before global placement (preplace.tcl). Without them, the
# placer left the snoop credit register mid-die, 500 ps of wire from its pin (run 020).
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/preplace.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/preplace.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export TNS_END_PERCENT = 10
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl

# Global route
# No repair here: the tree stage repairs setup and hold on placement estimates, and the ECO step
# repairs both again on extracted parasitics, which are closer to sign-off's.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
# The first full pass keeps the overflow beside the bank edges and hands it to detailed route, whose
# leftover violations the routing and DRC checks of sign-off then list. Runs 020, 024 and 030 never
# cleared it in five extra rounds, and run 032 took 80 minutes for nine, after which the router
# dropped the clock nets' rules and began ten more. Without extra rounds the first route left
# 913,795 tracks over, 70% of them on M3 (run 032). So there are five, which left 200,426 over in
# 31 to 34 minutes once the clock rules were off (run 040).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
# The kit has no antenna rules, and the stock antenna repair after the route dropped the kept
# overflow's routes, so that the parasitics estimate after it stopped with EST-0005 (run 040).
export SKIP_ANTENNA_REPAIR = 1

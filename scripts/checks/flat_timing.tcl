# Flat timing across the hierarchy: setup and hold of the top with its eight banks
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "flat_timing"}]
source [file join [file dirname [info script]] flat_design.tcl]

# Endpoints that no clock edge reaches would leave the slack looking better than it is
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_report -> count] ? $count : 0}]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_failures [sta::endpoint_violation_count max]
set hold_failures [sta::endpoint_violation_count min]

set figure [format "setup %.1f ps (%d endpoints failing), hold %.1f ps (%d failing), %d unconstrained endpoints, %s at %s" \
  $setup $setup_failures $hold $hold_failures $unconstrained $mode $corner]
if {$setup < 0 || $hold < 0} { fail $figure "negative slack" }
if {$unconstrained > 0} { fail $figure "unconstrained endpoints" }
pass $figure

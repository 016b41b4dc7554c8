# Flat timing of the top with its eight partitions on the sign-off layouts, one mode and one corner a session
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "flat_timing"}]
source [file join [file dirname [info script]] common.tcl]

foreach variable {MODE CORNER TOP_OUT BANK_OUT} {
  if {![info exists ::env($variable)]} { fail - "$variable not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} { fail - "unknown corner $corner" }
set sdc constraints/wmu_top/$mode.sdc
set banks {u_bank_w0 u_bank_w1 u_bank_w2 u_bank_w3 u_bank_e0 u_bank_e1 u_bank_e2 u_bank_e3}

# Netlists and parasitics as sign-off extracted them
set top_netlist $::env(TOP_OUT)/layout/final.v
set bank_netlist $::env(BANK_OUT)/layout/final.v
set top_spef $::env(TOP_OUT)/parasitics/$corner.spef
set bank_spef $::env(BANK_OUT)/parasitics/$corner.spef
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc] {
  if {![file exists $file]} { fail - "not built ($file)" }
}

# Libraries of the corner
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
lappend libs $lib_dir/fakeregfile_128x64.lib
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail - "cannot read $lib: $message" }
}

# Design
if {[catch {
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design wmu_top
} message]} { fail - "cannot link wmu_top: $message" }
foreach instance $banks {
  if {[get_cells -quiet $instance] eq ""} { fail - "no partition $instance in $top_netlist" }
}

# Parasitics come before the SDC, whose port budgets follow the propagated clock arrival
if {[catch {
  read_spef $top_spef
  foreach instance $banks { read_spef -path $instance $bank_spef }
} message]} { fail - "cannot read parasitics: $message" }

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail - "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]

# The macro has only a typical view, so it gets the 10% derate that sign-off gives such cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Every driven net must carry parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail - "no parasitic annotation report"
}
if {$unannotated > 0} { fail - "$unannotated drivers without parasitics" }

# Slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_failures [sta::endpoint_violation_count max]
set hold_failures [sta::endpoint_violation_count min]

set figure [format "setup %.1f ps (%d endpoints failing), hold %.1f ps (%d failing), %s at %s" \
  $setup $setup_failures $hold $hold_failures $mode $corner]
if {$setup < 0 || $hold < 0} { fail $figure "negative slack" }
pass $figure

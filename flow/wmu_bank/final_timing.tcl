# Timing of the finished bank at each corner, on its extracted parasitics
# The stock final report reads the SPEF once for both corners, which left fast-corner hold a few ps
# off, so it is read again for each corner here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

set lines {}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
    lappend lines [format "%-5s %-3s worst %8.1f ps  total %10.1f ps  failing %5d  at %s" $corner $side \
      [get_property $worst slack] $total [llength $failing] [get_full_name [get_property $worst endpoint]]]
  }
  lappend lines [format "%-5s mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
set report [open $::env(REPORTS_DIR)/final_timing.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/final_worst_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/final_worst_hold.txt

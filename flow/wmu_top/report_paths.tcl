# Worst setup paths of the top by interface, against the bank views. Runs through ORFS's run target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] [file tail $::env(SDC)]

# Ideal clocks and placement estimates until the tree is built, then propagated clocks, and the
# global route's own parasitics once it has run
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -$parasitics
set out $::env(OUT)

set classes [list \
  "credit to bank input (dispatch)" [list -through [get_pins {u_bank_*/in_req_credit u_bank_*/in_snp_credit}] -to [get_pins u_bank_*/in_*]] \
  "queue head to bank input"        [list -from [get_cells {u_link_rx* u_snp_rx.*}] -to [get_pins u_bank_*/in_*]] \
  "bank output to top"              [list -through [get_pins {u_bank_*/rsp_valid u_bank_*/rsp_id* u_bank_*/rsp_seq* u_bank_*/rsp_data* u_bank_*/wb_valid u_bank_*/wb_nobuf u_bank_*/wb_addr* u_bank_*/wb_seq* u_bank_*/wb_data* u_bank_*/idle}]] \
  "ready to bank"                   [list -to [get_pins {u_bank_*/rsp_ready u_bank_*/wb_ready}]] \
  "fill bus"                        [list -through [get_pins {u_bank_*/l2f_in* u_bank_*/l2f_out*}]] \
  "client link inputs"              [list -from [get_ports {cl0_* cl1_*}]] \
  "snoop and writeback link inputs" [list -from [get_ports {snp_* wb_credit wb_active_in rsp_credit* rsp_active_in}]] \
  "link outputs"                    [list -to [get_ports {cl0_credit cl1_credit rsp_valid* rsp_link* rsp_id* rsp_seq* rsp_data* snp_credit snp_cmp_* wb_valid wb_addr* wb_data*}]] \
  "bank to top output port"         [list -from [get_pins u_bank_*/clk] -to [all_outputs]] \
  "reset to link active"            [list -from [get_ports rst_n] -to [get_ports *_active_out]] \
  "reset register to link active"   [list -from [get_cells u_rst_sync.*] -to [get_ports *_active_out]] \
  "top registers"                   [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]

set table [open $out/path_interfaces.txt w]
close [open $out/path_interfaces_worst.txt w]
puts $table [format "%-34s %10s %10s %10s" class worst_ps failing hold_ps]
foreach {name selection} $classes {
  set worst [find_timing_paths -path_delay max -sort_by_slack {*}$selection]
  if {![llength $worst]} {
    puts $table [format "%-34s %10s %10s %10s" $name - - -]
    continue
  }
  # Each search frees the paths of the one before, so the slack is read first.
  set slack [get_property [lindex $worst 0] slack]
  set failing [llength [find_timing_paths -path_delay max {*}$selection -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set hold [find_timing_paths -path_delay min -sort_by_slack {*}$selection]
  set hold [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]
  puts $table [format "%-34s %10.1f %10d %10s" $name $slack $failing $hold]
  set paths [open $out/path_interfaces_worst.txt a]
  puts $paths "=== $name"
  close $paths
  report_checks -path_delay max {*}$selection -format full_clock_expanded -fields {cap fanout} -digits 1 >> $out/path_interfaces_worst.txt
}
close $table
puts [exec cat $out/path_interfaces.txt]

# Timing ECO on the routed bank: repair on extracted parasitics, then only the touched nets are routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

# Pins and places of every net, to find the ones that repair touches
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
global_route -start_incremental
set before [net_signatures $block]
set old_cells {}
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { lappend old_cells $inst } }

repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move in legalization
foreach inst $old_cells { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $old_cells { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }

set after [net_signatures $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
}
puts "eco.tcl: [llength $touched] nets touched"

# Incremental route of the touched nets
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {[llength $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_eco.sdc
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/7_eco.v

# Timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

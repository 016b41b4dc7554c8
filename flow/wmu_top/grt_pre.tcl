# Upper-layer capacity for the spine
# The buses run straight along the spine on M5 and M7, where the platform's 25% reduction left the
# densest cuts over capacity (run 020). The lower layers keep it for pin access.
set_global_routing_layer_adjustment M5-M7 0.10

# No incremental rounds
# With no repair and no power recovery in this stage, ORFS's incremental pair around power recovery
# has nothing to reroute, and its -end_incremental stopped with GRT-0116 on the overflow that the
# main route was allowed to keep (run 032). Both calls are skipped.
if {$::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER) && [info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0} {
      puts "grt_pre.tcl: skipped global_route $args"
      return
    }
    return [::global_route_stock {*}$args]
  }
}

# No non-default rules on the clock nets
# The tree gives its nets a rule of double spacing. Where they cross the overflow, the router drops
# the rule of a few of them after its extra rounds and starts the rounds again, which in runs 036
# and 038 went on for 16 and 31 rounds without an end. The rules are taken off all nets before the
# route, so that the rounds run once.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt_pre.tcl: non-default rules taken off $ndr_nets nets"

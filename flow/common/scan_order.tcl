# Scan order by clock leaf, after the tree
# Two flops on different leaf nets see the tree's 5% derate on every buffer they do not share, so
# nearly every hop of the placement order needed a hold buffer: at global route of run 059, 7,089 of
# the bank's 7,933 scan inputs sat within 30 ps of hold at FF, each repaired up to the margin. Each
# chain keeps its flops, its first and its last. From the first, the chain goes on to the earliest
# flop of the old order that shares the current flop's leaf net within reach, and else to the
# earliest flop left. Placing each leaf net's run at the mean place of its flops instead gave
# longer hops (251 over 20 um in run 060), whose QN loads cost the output registers setup. The
# chains come from the stitch step's table, and the new order goes to scan_chains.tsv. A tree stage
# run again on the same placement reads the placed order again: runs 061 and 062 read the order
# that the run before them had written, and run 062 kept 84 hops over 40 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set table [open $::env(REPORTS_DIR)/scan_chains_placed.tsv]
gets $table
set chains {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "scan_order.tcl: $name of chain $chain is not in the design" }
  dict lappend chains $chain $inst
}
close $table

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set table [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tx_um\ty_um"
dict for {chain flops} $chains {
  # Leaf runs within reach, in the old order
  set left {}
  foreach inst [lrange $flops 1 end-1] {
    lappend left [list $inst [[$inst findITerm CLK] getNet] {*}[$inst getLocation]]
  }
  set current [list [lindex $flops 0] [[[lindex $flops 0] findITerm CLK] getNet] {*}[[lindex $flops 0] getLocation]]
  set order [list [lindex $flops 0]]
  while {[llength $left]} {
    lassign $current - leaf x y
    set next 0
    set index 0
    foreach entry $left {
      lassign $entry - other_leaf other_x other_y
      if {$other_leaf eq $leaf && abs($other_x - $x) + abs($other_y - $y) <= $reach} {
        set next $index
        break
      }
      incr index
    }
    set current [lindex $left $next]
    set left [lreplace $left $next $next]
    lappend order [lindex $current 0]
  }
  lappend order [lindex $flops end]

  # Stitch the middle again
  set previous [lindex $order 0]
  set hops 0
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [qn_net $previous]
    if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr hops }
    set previous $inst
  }

  set position 0
  foreach inst $order {
    set box [$inst getBBox]
    puts $table [format "%d\t%d\t%s\t%.2f\t%.2f" $chain $position [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr position
  }
  puts "scan_order.tcl: chain $chain, [llength $order] flops, $hops hops between leaf nets"
}
close $table

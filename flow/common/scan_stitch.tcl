# Scan chains stitched by location after global placement. Chain k takes the k-th band of scan flops
# from the north, runs west through the band's upper half and back east through its lower half, so
# both of its ports sit on the east edge. Chain k uses scan_in and scan_out bit SCAN_FIRST_PORT + k
# (0 by default). The chain order goes to scan_chains_placed.tsv, which the scan order after the
# tree reads.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set column_width 4.0
set dbu [$block getDbUnitsPerMicron]

# Flops excluded from chains (reset synchronizers, TAP) and those that must not end one
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]

proc matches_any {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through columns of flops; west_first runs the columns from west to east
proc serpentine {flops column west_first} {
  set columns {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {int($x / $column)}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$west_first} { set keys [lreverse $keys] }
  set order {}
  set up 0
  foreach key $keys {
    set sorted [lsort -integer -index 2 [dict get $columns $key]]
    lappend order {*}[expr {$up ? $sorted : [lreverse $sorted]}]
    set up [expr {!$up}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[matches_any [$inst getName] $excluded]} continue
  lappend flops [list $inst {*}[centre $inst]]
}
if {![llength $flops]} { error "scan_stitch.tcl: no scan flops" }

set flops [lsort -integer -decreasing -index 2 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set table [open $::env(REPORTS_DIR)/scan_chains_placed.tsv w]
puts $table "chain\tposition\tinstance\tx_um\ty_um"

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] [expr {$column_width * $dbu}] 0] \
                    [serpentine [lrange $band $half end] [expr {$column_width * $dbu}] 1]]

  # A synchronizer's first stage never ends a chain: the last other flop moves to the end
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [matches_any [[lindex $order $last 0] getName] $not_last]} { incr last -1 }
  if {$last < 0} { error "scan_stitch.tcl: chain $chain holds only synchronizer first stages" }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Chain input: the scan_in port's net, or the net behind its port buffer
  set port_index [expr {$first_port + $chain}]
  set net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  set position 0
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    puts $table [format "%d\t%d\t%s\t%.2f\t%.2f" $chain $position [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }

  # Chain output: the last flop takes over from the tie that drove scan_out in the RTL
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set old [$port getNet]
  set buffer [driver_of $old]
  if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] connect $net
  } else {
    $port connect $net
  }
  set tie [driver_of $old]
  if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $old
  }
  puts "scan_stitch.tcl: chain $chain has [llength $order] flops"
}
close $table

# Timing ECO on a routed level, written as the eco variant's 6_1_fill.odb
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/../base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# The platform's barred cells
# read_db alone leaves every library cell free, and repair_design then took the HB1xp67 delay cell
# as a long-wire buffer.
set_dont_use $::env(DONT_USE_CELLS)

# Constraints against the built tree
# ECO_SDC names them from the project's root. The routed database's own SDC is not read first:
# its port delays carry reference pins, and OpenSTA crashes some time after such a delay is
# replaced.
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_DIR)
read_sdc $::env(ECO_SDC)
cd $here
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners, from eco_parasitics.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins, masters and places of every net, to find the nets that repair touches
# A resized cell keeps its name and place, but its pin shapes change under the old wires, so its
# master counts too. With ECO_VT_SWAP_KEEPS_WIRES = 1 a master counts without its threshold
# voltage: the platform's R, L and SL cells of one name differ only in their implant layers, so a
# threshold swap leaves the cell in place under its wires. On the top, 4,195 of the repair's 4,644
# resized cells were such swaps (first ECO run on run 074), and rerouting their nets took the
# detailed route past the machine's memory. The bank's ECO database was routed without the option
# and keeps it off.
proc master_key {master} {
  if {[info exists ::env(ECO_VT_SWAP_KEEPS_WIRES)] && $::env(ECO_VT_SWAP_KEEPS_WIRES) eq "1"} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} master
  }
  return $master
}

proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]:[master_key [[$inst getMaster] getName]]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
global_route -start_incremental
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Clock pins over the slew limit
# Such a pin moves to the leaf of its own branch whose buffer stands nearest, where that is nearer
# than its own leaf buffer. The limit (60 ps) is sign-off's at TT, and is checked here at SS, whose
# slew is higher. In run 064 leaf 47 of the W gate reached u_merge.w_tag[20] over a 100 um detour
# (77 ps at TT), with two leaves of the same branch within 5 um of the register.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= 60} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set leaf [$iterm getNet]
  set leaf_buffer NULL
  foreach load [$leaf getITerms] { if {[$load isOutputSignal]} { set leaf_buffer [$load getInst] } }
  if {$leaf_buffer eq "NULL" || [$leaf_buffer findITerm A] eq "NULL"} continue
  lassign [center [$iterm getBBox]] x y
  set best {}
  foreach sibling [[[$leaf_buffer findITerm A] getNet] getITerms] {
    set buffer [$sibling getInst]
    if {[$sibling isOutputSignal] || [$buffer findITerm Y] eq "NULL"} continue
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    lassign [center [$buffer getBBox]] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $buffer $output] }
  }
  lassign $best distance buffer output
  if {$buffer eq $leaf_buffer} {
    puts "eco.tcl: [get_full_name $pin] at $slew ps stays on [$leaf getName], the nearest leaf"
    continue
  }
  $iterm disconnect
  $iterm connect $output
  puts [format "eco.tcl: %s at %.1f ps moved from %s to %s (%.1f um away)" [get_full_name $pin] $slew \
    [$leaf getName] [$output getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# Ports that leave straight from a flop or a partition pin get a buffer (ECO_PORT_BUFFERS).
source $::env(PROJECT_DIR)/flow/common/port_buffers.tcl
buffer_unbuffered_outputs $::env(ECO_PORT_BUFFERS)

# Slew on the extracted wires
# The margin covers the gap between the flow's extraction and sign-off's on the longest wires
# (run 027: 12 pins at 0.346 ns in sign-off, one over the limit here).
repair_design -slew_margin 15 -cap_margin 10

# Setup, then hold with the one delay cell that the clock-tree stage also frees
# Setup repair works on every failing endpoint rather than the worst tenth. Its 5 ps margin covers
# the rerouted nets, whose wires the repair can only estimate.
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_SLACK_MARGIN) 5
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
set_opt_config -disable_buffer_pruning true
repair_timing_helper -hold
set_opt_config -disable_buffer_pruning false
set_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]

# Only new and resized cells move in legalization (with ECO_VT_SWAP_KEEPS_WIRES, a threshold swap
# is no resize and stays)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[master_key [dict get $masters $name]] ne [master_key [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

set after [net_signatures $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco.tcl: $added cells added, [llength $touched] nets touched"
# The repaired and legalized database, before any wire is taken off, to read the repair by
orfs_write_db $::env(RESULTS_DIR)/6_eco_repaired.odb

proc unroute {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# Incremental route of the touched nets
# On a routed block, detailed_route can stop with DRT-1231 (a pin without an access point) on a net
# that repair did not touch. That net loses its wires as well, and the route runs again.
# With ECO_REROUTE = all, every signal net loses its wires and the router takes them all from the
# guides. The route of the touched nets alone counted a million violations in runs 034 and 048 only
# because the old wires had lost their patches to this session's extraction (run 066).
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "touched"}]
if {$reroute eq "all"} {
  set touched {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend touched [$net getName] }
  }
} elseif {$reroute ne "touched"} {
  error "eco.tcl: ECO_REROUTE is $reroute, not all or touched"
}
puts "eco.tcl: rerouting [llength $touched] nets ($reroute)"
unroute $block $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The error that detailed_route raises for DRT-1231 carries only the message id, and the router
# names the pins in its log: in the top's ECO run on run 074 it stopped in its third round, after
# 1 h 40 min, at two scan pins of the link queues (u_link_rx0.u_queue.g_entry[3].value[502]/SE and
# u_link_rx1.u_queue.head_inverted[1163]/SI). The pins come from the message when it has them, and
# otherwise from this run's log. The log writes the names as the database holds them, brackets
# escaped, so they are looked up as written.
proc pins_without_access {message} {
  if {[regexp {No access point for ([^/ ]+)/(\S+)} $message -> inst_name pin_name]} {
    return [list [list $inst_name $pin_name]]
  }
  if {![info exists ::env(LOG_DIR)] || ![info exists ::env(RUN_LOG_NAME_STEM)]} { return {} }
  flush stdout
  # tee writes the log behind this process
  after 2000
  set file [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $file]
  close $file
  set pins {}
  foreach {line inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] {
    lappend pins [list $inst_name $pin_name]
  }
  return [lsort -unique $pins]
}

if {[llength $touched]} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 } message]} break
    set pins [pins_without_access $message]
    if {$attempt >= 3 || ![llength $pins]} { error $message }
    set nets {}
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { error "$message at $inst_name/$pin_name, which the design does not have" }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL"} { lappend nets [$net getName] }
      puts "eco.tcl: detailed route stopped at $inst_name/$pin_name, whose net is unrouted and routed again"
    }
    global_route -start_incremental
    unroute $block [lsort -unique $nets]
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_retry.rpt
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

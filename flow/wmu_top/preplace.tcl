# Registers placed at their pins ahead of global placement
if {[info exists ::env(PREPLACE_PORTS)] && $::env(PREPLACE_PORTS) eq "none"} { return }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Register names without the escapes of the flat netlist
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend registers [string map {\\ {}} [$inst getName]] $inst
  }
}

proc matching {registers pattern} {
  set found {}
  foreach {name inst} $registers {
    if {[regexp $pattern $name]} { lappend found $inst }
  }
  if {![llength $found]} { error "preplace.tcl: no register matches $pattern" }
  return $found
}

# Release
# The same file is the hook ahead of detailed placement. The registers that it fixed are then the
# only FIRM registers of the top (FIRM is the database's FIXED), and legalization can move them
# only once they are PLACED again.
set fixed {}
foreach {name inst} $registers {
  if {[$inst getPlacementStatus] eq "FIRM"} { lappend fixed $inst }
}
if {[llength $fixed]} {
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  puts "preplace.tcl: released [llength $fixed] registers for legalization"
  return
}

# Each cell is {inst x y} in dbu, x the wanted left edge and y the first row. The cells are dealt
# in x order over just enough rows to fit under the span of their wanted positions, and the rows
# step by direction (1 up, -1 down).
proc pack {cells direction} {
  if {![llength $cells]} { return 0 }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }

  set cells [lsort -integer -index 1 $cells]
  set total 0
  set widest 0
  foreach cell $cells {
    set width [[[lindex $cell 0] getMaster] getWidth]
    incr total $width
    set widest [expr {max($widest, $width)}]
  }
  set span [expr {[lindex $cells end 1] - [lindex $cells 0 1] + $widest}]
  set tracks [expr {int(ceil(double($total) / $span))}]

  set cursor [lrepeat $tracks [$core xMin]]
  set index 0
  foreach cell $cells {
    lassign $cell inst x y
    set width [[$inst getMaster] getWidth]
    set track [expr {$index % $tracks}]
    set x [expr {max($x, [lindex $cursor $track])}]
    set x [expr {[$core xMin] + $site_width * int(ceil(double($x - [$core xMin]) / $site_width))}]
    set x [expr {min($x, [$core xMax] - $width)}]
    lset cursor $track [expr {$x + $width}]
    set base [expr {[$core yMin] + $row_height * int(($y - [$core yMin]) / $row_height)}]
    set row_y [expr {$base + $direction * $track * $row_height}]
    if {$row_y < [$core yMin] || $row_y + $row_height > [$core yMax]} {
      error "preplace.tcl: [$inst getName] would leave the core"
    }
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr index
  }
  return [llength $cells]
}

# The port that a register drives or samples, directly or through up to two small gates
proc port_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {D Q QN}} { lappend nets $net }
  }
  set seen $nets
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { return $bterm }
      foreach other [$net getITerms] {
        set gate [$other getInst]
        if {$gate eq $inst || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
        if {[llength [$gate getITerms]] > 6} continue
        foreach gate_iterm [$gate getITerms] {
          set gate_net [$gate_iterm getNet]
          if {$gate_net eq "NULL" || [$gate_net getSigType] ne "SIGNAL" || $gate_net in $seen} continue
          lappend seen $gate_net
          lappend next $gate_net
        }
      }
    }
    set nets $next
  }
  return ""
}

# Link port registers
# Each goes under or over its own pin, in rows that grow into the core from the north or south
# edge. Only the data pins are followed, because the scan enable is a port too.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_y [expr {[$core yMax] - $row_height}]
set south_y [$core yMin]
set port_groups {
  {^u_link_rx0\.(port_flit|port_valid|port_active|u_credit\.(credit|active_out))}
  {^u_link_rx1\.(port_flit|port_valid|port_active|u_credit\.(credit|active_out))}
  {^u_rsp_tx\.(g_lane\[[01]\]\.(port_flit|port_valid)|active_seen|active_out)}
  {^u_snp_rx\.(port_flit|port_valid|active_seen|u_credit\.(credit|active_out))}
  {^u_wb_tx\.(port_flit|wb_valid|snp_cmp_valid|wb_active_seen|wb_active_out)}
}

# PREPLACE_PORTS = outputs leaves the input port registers to the placer, so that the tree reaches
# them near the mean (run 022), and places only the registers that drive output pins.
set directions {INPUT OUTPUT}
if {[info exists ::env(PREPLACE_PORTS)] && $::env(PREPLACE_PORTS) eq "outputs"} {
  set directions {OUTPUT}
}
foreach pattern $port_groups {
  set cells {north {} south {}}
  set unmatched {}
  foreach inst [matching $registers $pattern] {
    set bterm [port_of $inst]
    if {$bterm eq ""} {
      lappend unmatched [$inst getName]
      continue
    }
    if {[$bterm getIoType] ni $directions} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
      dict lappend cells north [list $inst $x $north_y]
    } else {
      dict lappend cells south [list $inst $x $south_y]
    }
  }
  if {[llength $unmatched]} { error "preplace.tcl: no port found for $unmatched" }
  set count [pack [dict get $cells north] -1]
  incr count [pack [dict get $cells south] 1]
  puts "preplace.tcl: $count registers of $pattern at their pins"
}

# The dispatch clusters and the configuration registers below stay with the placer until the
# queue pops no longer gather the selects of every bank (run 014).
if {![info exists ::env(PREPLACE_DISPATCH)] || !$::env(PREPLACE_DISPATCH)} { return }

# Dispatch clusters
# Each bank's dispatch counters and link priority sit in the spine beside its in_valid and credit
# pins, banks 0 to 3 in the west column and 4 to 7 in the east column. The head target bits stay
# with their queues and the ready grants with their arbiters. Each is loaded from logic that
# spans the whole half-column or die (the pops of every bank, the lane state of four banks), so
# placed at one bank they lengthened the paths into them by a spine crossing.
set gap [expr {round(1.5 * $dbu)}]
set banks {u_bank_w0 u_bank_w1 u_bank_w2 u_bank_w3 u_bank_e0 u_bank_e1 u_bank_e2 u_bank_e3}
set centre_x 0
set centre_y 0
for {set bank 0} {$bank < 8} {incr bank} {
  set macro [$block findInst [lindex $banks $bank]]
  set box [$macro getBBox]
  set x 0
  set y 0
  foreach pin {in_valid in_req_credit in_snp_credit} {
    set pin_box [[$macro findITerm $pin] getBBox]
    incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$x / 3}]
  set y [expr {$y / 3}]
  set cells {}
  foreach inst [matching $registers "^u_dispatch\\.g_bank\\\[$bank\\\]\\."] {
    if {$x - [$box xMin] > [$box xMax] - $x} {
      set column [expr {[$box xMax] + $gap}]
    } else {
      set column [expr {[$box xMin] - $gap - [[$inst getMaster] getWidth]}]
    }
    lappend cells [list $inst $column $y]
  }
  set count [pack $cells -1]
  puts "preplace.tcl: $count dispatch registers beside [lindex $banks $bank]"
  incr centre_x [expr {$x / 8}]
  incr centre_y [expr {$y / 8}]
}

# Configuration sequence
# The hold registers feed the decision of every bank and the three pops, so they go to the
# centre of the eight dispatch clusters.
set cells {}
foreach inst [matching $registers {^u_cfg\.(state|source|empty)}] {
  lappend cells [list $inst $centre_x $centre_y]
}
set count [pack $cells -1]
puts "preplace.tcl: $count configuration registers at the centre of the spine"

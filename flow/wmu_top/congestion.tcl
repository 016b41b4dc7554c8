# Global-route overflow of the top by zone and layer, the worst gcells, and the nets that use them
source [file dirname [info script]]/plan.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion.tcl: no gcell grid in $::env(ODB)" }
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

# Zones across the die: the bank columns, a 15 um strip of the spine along each bank edge, and
# the spine between them; along it, the bank rows and the channels between them
lassign [dict get [top::current_layout] spine] spine_west spine_east
set x_zones [list bank_w $spine_west strip_w [expr {$spine_west + 15.0}] spine [expr {$spine_east - 15.0}] strip_e $spine_east bank_e 1e9]
set y_zones {}
set row_names {row3 row2 row1 row0}
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster wmu_bank] getHeight]]
set index 0
foreach y [lsort -real [dict get [top::current_layout] row_y]] {
  lappend y_zones "below_[lindex $row_names $index]" $y [lindex $row_names $index] [expr {$y + $bank_height}]
  incr index
}
lappend y_zones north_end 1e9

proc zone {zones value} {
  foreach {name limit} $zones {
    if {$value < $limit} { return $name }
  }
  return [lindex $zones end-1]
}

# Overflow of every gcell and layer
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < 2 || $level > 7} continue
  lappend layers $layer
}
set totals [dict create]
set hot {}
set cell_over [dict create]
for {set i 0} {$i < $columns} {incr i} {
  set x [ord::dbu_to_microns [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]]
  set x_zone [zone $x_zones $x]
  for {set j 0} {$j < $rows} {incr j} {
    set y [ord::dbu_to_microns [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]]
    set y_zone [zone $y_zones $y]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set over [expr {int(round($usage - $capacity))}]
      if {$over <= 0} continue
      dict incr totals "$x_zone $y_zone [$layer getName]" $over
      dict incr cell_over "$i $j" $over
      lappend hot [list $over $i $j [$layer getName] $x $y $capacity $usage]
    }
  }
}

set out [open $::env(OUT) w]
puts $out "overflow by zone and layer (gcell usage over capacity, summed)"
set layer_names {}
foreach layer $layers { lappend layer_names [$layer getName] }
puts $out [format "%-8s %-10s %8s %8s %8s %8s %8s %8s %8s" x_zone y_zone {*}$layer_names total]
set grand 0
foreach {x_zone limit} $x_zones {
  foreach {y_zone limit} $y_zones {
    set line {}
    set sum 0
    foreach name $layer_names {
      set value [expr {[dict exists $totals "$x_zone $y_zone $name"] ? [dict get $totals "$x_zone $y_zone $name"] : 0}]
      lappend line $value
      incr sum $value
    }
    if {$sum == 0} continue
    incr grand $sum
    puts $out [format "%-8s %-10s %8d %8d %8d %8d %8d %8d %8d" $x_zone $y_zone {*}$line $sum]
  }
}
puts $out "total $grand"

# Worst gcells
set hot [lsort -integer -decreasing -index 0 $hot]
puts $out "\nworst gcells (over, layer, x, y in um, capacity, usage)"
foreach cell [lrange $hot 0 39] {
  lassign $cell over i j name x y capacity usage
  puts $out [format "%4d %-3s %8.1f %8.1f %6.1f %6.1f" $over $name $x $y $capacity $usage]
}

# Nets whose guides cross overflowing gcells on the same layer, by the unit that drives them
set hot_cells [dict create]
foreach cell $hot {
  lassign $cell over i j name
  dict set hot_cells "$name $i $j" $over
}
proc driver_unit {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      regexp {^([a-z0-9]+_[a-z]+)} [[$iterm getMTerm] getName] -> prefix
      return "bank:[expr {[info exists prefix] ? $prefix : [[$iterm getMTerm] getName]}]"
    }
    set parts [split $name .]
    if {[llength $parts] == 1} {
      if {[regexp {^(hold|clkbuf|clkload|rebuffer|split|place|wire|input|output|max_length|fanout|load_slew)} $name -> kind]} {
        return "top:$kind"
      }
      return "top:other"
    }
    regsub {\[[0-9]+\]} [lindex $parts 0] {[]} first
    set second [lindex $parts 1]
    regsub {\[[0-9]+\]} $second {[]} second
    return "$first.$second"
  }
  foreach bterm [$net getBTerms] {
    regexp {^([a-z0-9]+)_} [$bterm getName] -> prefix
    return "port:[expr {[info exists prefix] ? $prefix : [$bterm getName]}]"
  }
  return none
}
set by_unit [dict create]
set by_unit_nets [dict create]
set x_index [dict create]
set y_index [dict create]
for {set i 0} {$i < $columns} {incr i} { dict set x_index [lindex $xs $i] $i }
for {set j 0} {$j < $rows} {incr j} { dict set y_index [lindex $ys $j] $j }
proc first_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  return $low
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set hits 0
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    set box [$guide getBox]
    set i0 [first_index $xs [$box xMin]]
    set i1 [first_index $xs [expr {[$box xMax] - 1}]]
    set j0 [first_index $ys [$box yMin]]
    set j1 [first_index $ys [expr {[$box yMax] - 1}]]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        if {[dict exists $hot_cells "$name $i $j"]} { incr hits }
      }
    }
  }
  if {!$hits} continue
  set unit [driver_unit $net]
  dict incr by_unit $unit $hits
  dict incr by_unit_nets $unit
}
puts $out "\nnets through overflowing gcells by driving unit (gcell crossings, nets)"
set ranked {}
dict for {unit hits} $by_unit { lappend ranked [list $hits $unit [dict get $by_unit_nets $unit]] }
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 39] {
  lassign $entry hits unit nets
  puts $out [format "%8d %6d %s" $hits $nets $unit]
}

# Standard cells by zone: count, hold buffers among them, and the share of the zone's area
set zone_cells [dict create]
set zone_hold [dict create]
set zone_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set key "[zone $x_zones [ord::dbu_to_microns $x]] [zone $y_zones [ord::dbu_to_microns $y]]"
  dict incr zone_cells $key
  if {[string match hold* [$inst getName]]} { dict incr zone_hold $key }
  dict set zone_area $key [expr {([dict exists $zone_area $key] ? [dict get $zone_area $key] : 0.0) + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $out "\nstandard cells by zone (cells, hold buffers, cell area in um2)"
foreach {x_zone limit} $x_zones {
  foreach {y_zone limit} $y_zones {
    set key "$x_zone $y_zone"
    if {![dict exists $zone_cells $key]} continue
    puts $out [format "%-8s %-10s %7d %7d %9.1f" $x_zone $y_zone [dict get $zone_cells $key] \
      [expr {[dict exists $zone_hold $key] ? [dict get $zone_hold $key] : 0}] [dict get $zone_area $key]]
  }
}
close $out
puts [exec cat $::env(OUT)]

# MAP names a picture of the overflow per gcell, all layers summed: macros grey, the rest dark
# blue, overflow from yellow (1) to red (8 and more), north up
if {[info exists ::env(MAP)]} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
  }
  set map [open $::env(MAP) w]
  puts $map "P3\n$columns $rows\n255"
  for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
    set line {}
    for {set i 0} {$i < $columns} {incr i} {
      set over [expr {[dict exists $cell_over "$i $j"] ? [dict get $cell_over "$i $j"] : 0}]
      if {$over > 0} {
        set green [expr {max(0, 255 - 32 * $over)}]
        lappend line 255 $green 0
        continue
      }
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
      set in_macro 0
      foreach box $macro_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set in_macro 1; break }
      }
      if {$in_macro} { lappend line 90 90 90 } else { lappend line 0 0 60 }
    }
    puts $map [join $line " "]
  }
  close $map
}

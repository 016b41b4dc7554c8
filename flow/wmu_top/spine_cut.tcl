# Nets across horizontal cuts of the spine, against the vertical tracks that the spine offers
source [file dirname [info script]]/plan.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
lassign [dict get [top::current_layout] spine] west east
set west [expr {$west - 1.0}]
set east [expr {$east + 1.0}]

# Pin centres of each signal net
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $ys] < 2} continue
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  if {$right < $west || $left > $east} continue
  lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Vertical tracks across the spine on M5 and M7, less those under the power straps
set die [$block getDieArea]
set core [$block getCoreArea]
set tracks 0
foreach {layer offset pitch} {m5 0.012 0.048 m7 0.016 0.064} {
  lassign [set top::${layer}_strap] width spacing
  set pairs [top::strap_pairs $layer [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMax]]]
  for {set x [expr {$offset + $pitch * ceil(($west + 1.0 - $offset) / $pitch)}]} {$x < $east - 1.0} {set x [expr {$x + $pitch}]} {
    set clear 1
    foreach pair $pairs {
      if {$x > $pair - $pitch && $x < $pair + 2 * $width + $spacing + $pitch} { set clear 0 }
    }
    incr tracks $clear
  }
}

set out [open $::env(OUT) w]
puts $out [format "%-10s %8s %8s %6s" cut_y_um nets tracks use]
set step 40.0
set cuts {}
for {set cut $step} {$cut < [ord::dbu_to_microns [$die yMax]]} {set cut [expr {$cut + $step}]} { lappend cuts $cut }
foreach cut $cuts {
  set count 0
  foreach span $spans {
    lassign $span low high
    if {$low < $cut && $high > $cut} { incr count }
  }
  puts $out [format "%-10.1f %8d %8d %5.0f%%" $cut $count $tracks [expr {100.0 * $count / $tracks}]]
}
close $out
puts [exec cat $::env(OUT)]

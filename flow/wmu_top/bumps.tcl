# Bump feed points for the IR sign-off: points along the M9 straps under each bump pad
source [file dirname [info script]]/plan.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set half_pad [expr {$top::bump_pad / 2.0}]
set steps {-6.0 -2.0 2.0 6.0}

# M9 straps of each net as {x_left x_right y_bottom y_top}
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

set points {VDD {} VSS {}}
set bumps [top::bumps [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach bump $bumps {
  lassign $bump x y net
  set found 0
  foreach strap [dict get $straps $net] {
    lassign $strap left right bottom top
    if {$left < $x - $half_pad || $right > $x + $half_pad || $bottom > $y - $half_pad || $top < $y + $half_pad} continue
    foreach step $steps {
      dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2.0}] [expr {$y + $step}]]
    }
    incr found
  }
  if {!$found} { error "bumps.tcl: no $net strap under the bump at $x $y" }
}

set out [open $::env(OUT) w]
puts $out "# Bump feed points: [llength $bumps] bumps on a $top::bump_pitch um pitch, [llength $steps] points on each M9 strap under a pad"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $out
puts "bumps.tcl: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points in $::env(OUT)"

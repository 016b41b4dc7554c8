# Hold buffers (repair_timing -hold, named hold*) as a share of standard-cell area
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "hold_buffers"}]
source [file join [file dirname [info script]] common.tcl]

set limit 8.0

set block [read_database]

set cell_area 0.0
set hold_area 0.0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [is_filler $master]} continue
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} { fail - "[$inst getName] is a [$master getName], not a buffer" }
    set hold_area [expr {$hold_area + $area}]
    incr holds
  }
}
if {$cell_area == 0.0} { fail - "no standard cells in $::database" }

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.2f%% (%d hold buffers, %.1f of %.0f um2)" $share $holds $hold_area $cell_area]

# Hold repair runs after the clock tree, so a database without one cannot show the target
if {![llength [clock_buffers $block]]} { fail $figure "before clock-tree synthesis, hold repair has not run" }
if {$share >= $limit} { fail $figure "not under $limit%" }
pass $figure

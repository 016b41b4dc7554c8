# Placed-design report: slow-corner timing with the flow SDC, worst path classes, Vt mix,
# global-route congestion and a layout picture. Runs through ORFS's run target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] [file tail $::env(SDC)]
set out $::env(OUT)
estimate_parasitics -placement

# Cells, flops and Vt mix
set block [ord::get_db_block]
set counts {cells 0 flops 0 L 0 R 0 SL 0}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  dict incr counts cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(SDFH|DFF)} [$master getName]]} { dict incr counts flops }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
}
puts [format "cells %d, flops %d, cell area %.0f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  [dict get $counts cells] [dict get $counts flops] $area [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]

# Timing
report_units
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/worst_path.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst_endpoints.txt

# Failing endpoints by start and end unit (the first level of the instance name)
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return "port" }
  return [lindex [split [string map {\\ ""} $name] ./] 0]
}
set classes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {![dict exists $classes $key]} { dict set classes $key [list 0 $slack] }
  lassign [dict get $classes $key] count worst
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
}
set table [open $out/path_classes.txt w]
puts $table [format "%-40s %8s %10s" class endpoints worst_ps]
foreach {key value} [lsort -stride 2 -index {1 1} -real $classes] {
  puts $table [format "%-40s %8d %10.1f" $key {*}$value]
}
close $table
puts "[dict size $classes] classes of failing endpoints written to $out/path_classes.txt"

# Congestion: the flow's global-route settings, ten rounds at most, nothing saved
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/congestion.rpt -verbose

# Picture of the placement, without the grid
if {[info commands gui::show] ne ""} {
  set ::picture_dir $out
  gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.1 $::picture_dir/placed.png
  } false
}

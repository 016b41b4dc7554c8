# Vt mix: SLVT share of cells, and LVT as the base flavour of flops and clock buffers
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "vt_mix"}]
source [file join [file dirname [info script]] common.tcl]

set slvt_limit 25.0

set block [read_database]

proc share {counts flavour} {
  set total 0
  dict for {key count} $counts { incr total $count }
  if {$total == 0} { return 0.0 }
  return [expr {100.0 * ([dict exists $counts $flavour] ? [dict get $counts $flavour] : 0) / $total}]
}

set cells {}
set flops {}
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master]} continue
  set vt [flavour $master]
  dict incr cells $vt
  incr cell_count
  if {[is_flop $master]} {
    dict incr flops $vt
    incr flop_count
  }
}
if {$cell_count == 0} { fail - "no standard cells in $::database" }
if {$flop_count == 0} { fail - "no flops in $::database" }

set buffers {}
set buffer_count 0
foreach inst [clock_buffers $block] {
  dict incr buffers [flavour [$inst getMaster]]
  incr buffer_count
}

set slvt [share $cells SLVT]
set flop_lvt [share $flops LVT]
set buffer_lvt [share $buffers LVT]
set figure [format "SLVT %.1f%% of %d cells (LVT %.1f%%, RVT %.1f%%), flops %.1f%% LVT of %d" \
  $slvt $cell_count [share $cells LVT] [share $cells RVT] $flop_lvt $flop_count]
if {$buffer_count == 0} {
  append figure ", no clock buffers (before clock-tree synthesis)"
} else {
  append figure [format ", clock buffers %.1f%% LVT of %d" $buffer_lvt $buffer_count]
}

# Base flavour means that more than half of them are LVT
if {$slvt > $slvt_limit} { fail $figure "SLVT over $slvt_limit%" }
if {$flop_lvt <= 50.0} { fail $figure "LVT is not the base flavour of the flops" }
if {$buffer_count > 0 && $buffer_lvt <= 50.0} { fail $figure "LVT is not the base flavour of the clock buffers" }
pass $figure

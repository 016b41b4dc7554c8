# Bank macros in four columns and the fill register block
source $::env(PROJECT_DIR)/flow/wmu_bank/plan.tcl

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {^g_macro\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    dict set macros $index [$inst getName]
  }
}
if {[dict size $macros] != 10} { error "macros.tcl: found [dict size $macros] of the 10 register-file macros" }

foreach column $bank::columns {
  lassign $column x orientation indices ys
  foreach index $indices y $ys {
    place_macro -macro_name [dict get $macros $index] -location [list $x $y] -orientation $orientation
  }
}

# Fill register block, mid-height in the corridor
# The region is exclusive, so that other logic leaves room for the 288 flops, and its edges sit on the
# site grid, so that no flop straddles them.
set region [odb::dbRegion_create $block fill_stage]
$region setRegionType EXCLUSIVE
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set core [$block getCoreArea]
lassign $bank::fill_block x0 y0 x1 y1
proc snap {value origin step} { return [expr {$origin + $step * round(($value - $origin) / double($step))}] }
odb::dbBox_create $region \
  [snap [expr {round($x0 * $dbu)}] [$core xMin] [$site getWidth]] [snap [expr {round($y0 * $dbu)}] [$core yMin] [$site getHeight]] \
  [snap [expr {round($x1 * $dbu)}] [$core xMin] [$site getWidth]] [snap [expr {round($y1 * $dbu)}] [$core yMin] [$site getHeight]]
set group [odb::dbGroup_create $region fill_stage]
set members 0
foreach inst [$block getInsts] {
  if {[string match "$bank::fill_stage.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "macros.tcl: [dict size $macros] macros placed, $members instances in the fill register block"

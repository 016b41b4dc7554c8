# Bank pins: spine ports on the east edge, fill bus on the north and south edges
source $::env(PROJECT_DIR)/flow/wmu_bank/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set north [ord::dbu_to_microns [$die yMax]]
set edge_margin 2.0

proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} { lappend bits [list $index [$bterm getName]] }
  }
  if {![llength $bits] && [$block findBTerm $name] ne "NULL"} { return [list $name] }
  if {![llength $bits]} { error "pins.tcl: no port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# East edge slots on every second M4 and M6 track, north to south
set slots {}
foreach {layer offset pitch} {M4 0.012 0.096 M6 0.016 0.128} {
  for {set y [expr {$offset + $pitch * ceil(($edge_margin - $offset) / $pitch)}]} {$y < $north - $edge_margin} {set y [expr {$y + $pitch}]} {
    lappend slots [list [format %.3f $y] $layer]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]

proc take_slot {target layer} {
  upvar slots slots
  set best -1
  set distance 1e9
  for {set i 0} {$i < [llength $slots]} {incr i} {
    lassign [lindex $slots $i] y slot_layer
    if {$slot_layer eq $layer && abs($y - $target) < $distance} {
      set best $i
      set distance [expr {abs($y - $target)}]
    }
  }
  set slot [lindex $slots $best]
  set slots [lreplace $slots $best $best]
  return $slot
}

# Fixed places: clk at mid-height, each chain's ports in its own band
set placed {}
lappend placed clk [take_slot [expr {$north / 2}] M6]
set band [expr {$north / $bank::chains}]
for {set chain 0} {$chain < $bank::chains} {incr chain} {
  set centre [expr {$north - ($chain + 0.5) * $band}]
  lappend placed "scan_in\[$chain\]" [take_slot [expr {$centre + $band / 4}] M4]
  lappend placed "scan_out\[$chain\]" [take_slot [expr {$centre - $band / 4}] M4]
}

# Request bus north, control at mid-height, results and writebacks south
set data [bus_bits $block in_data]
set mask [bus_bits $block in_mask]
set order {}
for {set byte 0} {$byte < 64} {incr byte} {
  lappend order {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]] [lindex $mask $byte]
  if {$byte == 31} {
    foreach bus {in_valid in_snoop in_op in_aop in_quarter in_id in_addr} { lappend order {*}[bus_bits $block $bus] }
  }
}
foreach bus {in_req_credit in_snp_credit rst_n test_mode scan_en mbist_start mbist_done mbist_fail idle
             rsp_ready rsp_valid rsp_id rsp_seq rsp_data wb_ready wb_valid wb_nobuf wb_addr wb_seq wb_data} {
  lappend order {*}[bus_bits $block $bus]
}

# Spread the rest evenly over the free slots
set step [expr {double([llength $slots]) / [llength $order]}]
if {$step < 1.0} { error "pins.tcl: [llength $order] pins for [llength $slots] slots on the east edge" }
for {set i 0} {$i < [llength $order]} {incr i} {
  lappend placed [lindex $order $i] [lindex $slots [expr {int($i * $step)}]]
}

foreach {name slot} $placed {
  lassign $slot y layer
  set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
  place_pin -pin_name $name -layer $layer -location [list $east $y] -pin_size [list 0.4 $width] -force_to_die_boundary
}

# Fill bus: bit i enters and leaves at the same x, on two of every three M5 tracks of the corridor
lassign $bank::corridor west_x east_x
set track [expr {int(ceil(($west_x - 0.012) / 0.048))}]
set fill_in [bus_bits $block l2f_in]
set fill_out [bus_bits $block l2f_out]
for {set bit 0} {$bit < [llength $fill_in]} {incr bit} {
  if {$track % 3 == 2} { incr track }
  set x [expr {0.012 + 0.048 * $track}]
  if {$x > $east_x} { error "pins.tcl: fill bus overflows the corridor at bit $bit" }
  place_pin -pin_name [lindex $fill_in $bit] -layer M5 -location [list $x $north] -pin_size {0.024 0.4} -force_to_die_boundary
  place_pin -pin_name [lindex $fill_out $bit] -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  incr track
}

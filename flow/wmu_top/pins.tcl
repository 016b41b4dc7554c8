# Top pins: links, clock and test at the ends of the spine, fill bus above and below each column
source $::env(PROJECT_DIR)/flow/wmu_top/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set north [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} { lappend bits [list $index [$bterm getName]] }
  }
  if {![llength $bits] && [$block findBTerm $name] ne "NULL"} { return [list $name] }
  if {![llength $bits]} { error "pins.tcl: no port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Bits lo to hi of a bus, for slicing one lane or byte out of it
proc bits {block name lo hi} {
  return [lrange [bus_bits $block $name] $lo $hi]
}

# Spine slots: M5 and M7 tracks across the spine, clear of the power straps below them
set margin 1.0
lassign [dict get [top::current_layout] spine] spine_west spine_east
set slots {}
foreach {layer offset pitch} {M5 0.012 0.048 M7 0.016 0.064} {
  set strap [set top::[string tolower $layer]_strap]
  set pairs [top::strap_pairs [string tolower $layer] $core_left $core_right]
  set pair_width [expr {2 * [lindex $strap 0] + [lindex $strap 1]}]
  for {set x [expr {$offset + $pitch * ceil(($spine_west + $margin - $offset) / $pitch)}]} {$x < $spine_east - $margin} {set x [expr {$x + $pitch}]} {
    set clear 1
    foreach pair $pairs {
      if {$x > $pair - 0.5 && $x < $pair + $pair_width + 0.5} { set clear 0 }
    }
    if {$clear} { lappend slots [list [format %.3f $x] $layer] }
  }
}
set slots [lsort -real -index 0 $slots]

# One client link: control first, then each data byte with its mask bit
proc client_link {block prefix} {
  set order {}
  foreach name {active_in active_out credit valid op aop quarter id addr} {
    lappend order {*}[bus_bits $block ${prefix}_$name]
  }
  set data [bus_bits $block ${prefix}_data]
  set mask [bus_bits $block ${prefix}_mask]
  for {set byte 0} {$byte < 64} {incr byte} {
    lappend order {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]] [lindex $mask $byte]
  }
  return $order
}

# One result lane
proc result_lane {block lane} {
  set order [list "rsp_valid\[$lane\]" "rsp_credit\[$lane\]" "rsp_link\[$lane\]"]
  lappend order {*}[bits $block rsp_id [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  lappend order {*}[bits $block rsp_seq [expr {16 * $lane}] [expr {16 * $lane + 15}]]
  lappend order {*}[bits $block rsp_data [expr {128 * $lane}] [expr {128 * $lane + 127}]]
  return $order
}

# North end, west to east: link 0, result lane 0, clock and test (clk in the middle of the spine), lane 1, link 1
set north_order [client_link $block cl0]
lappend north_order rsp_active_in rsp_active_out {*}[result_lane $block 0]
lappend north_order {*}[bus_bits $block scan_in] scan_en test_mode scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3 rst_n \
  clk trst_n tck tms tdi tdo {*}[bus_bits $block scan_out]
lappend north_order {*}[result_lane $block 1]
lappend north_order {*}[client_link $block cl1]

# South end, west to east: snoop data in, completions, writebacks
set south_order {}
foreach name {snp_active_in snp_active_out snp_credit snp_valid snp_addr} {
  lappend south_order {*}[bus_bits $block $name]
}
set data [bus_bits $block snp_data]
for {set byte 0} {$byte < 64} {incr byte} {
  lappend south_order {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
foreach name {snp_cmp_credit snp_cmp_valid snp_cmp_nobuf snp_cmp_seq snp_cmp_addr wb_active_in wb_active_out wb_credit wb_valid wb_addr} {
  lappend south_order {*}[bus_bits $block $name]
}
set data [bus_bits $block wb_data]
for {set byte 0} {$byte < 64} {incr byte} {
  lappend south_order {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}

# Spread each end evenly over the slots
set placed 0
foreach {order y} [list $north_order $north $south_order 0] {
  set step [expr {double([llength $slots]) / [llength $order]}]
  if {$step < 1.2} { error "pins.tcl: [llength $order] pins for [llength $slots] slots at y $y" }
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] x layer
    set width [expr {$layer eq "M7" ? 0.032 : 0.024}]
    place_pin -pin_name [lindex $order $i] -layer $layer -location [list $x $y] -pin_size [list $width 0.4] -force_to_die_boundary
    incr placed
  }
}

# Fill bus: each port bit straight above or below its bank pin
foreach {port bank pin y} [list l2f_w_in u_bank_w0 l2f_in $north l2f_w_out u_bank_w3 l2f_out 0 \
                               l2f_e_in u_bank_e0 l2f_in $north l2f_e_out u_bank_e3 l2f_out 0] {
  set bits [bus_bits $block $port]
  for {set bit 0} {$bit < [llength $bits]} {incr bit} {
    set x [lindex [top::bank_pin_centre $bank "$pin\[$bit\]"] 0]
    place_pin -pin_name [lindex $bits $bit] -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
    incr placed
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins.tcl: [llength $unplaced] ports left unplaced, first [lindex $unplaced 0]" }
puts "pins.tcl: $placed pins, [llength $north_order] at the north end and [llength $south_order] at the south end of the spine"

# Top floorplan, derived from the bank outline: the numbers that the pin, macro and grid scripts share

namespace eval top {
  variable edge_channel 12.0
  variable row_channel 12.0
  variable spine_width 200.0

  # Bank pins sit on the bank's own M4, M5 and M6 tracks. Rows step in multiples of 192 nm, the
  # common pitch of M4 (48 nm) and M6 (64 nm), and columns in multiples of the M5 pitch, with the
  # mirrored column shifted so that its fill pins land on M5 tracks as well.
  variable row_step 0.192
  variable column_step 0.048
  variable m5_offset 0.012

  variable banks {
    u_bank_w0 {west 0} u_bank_w1 {west 1} u_bank_w2 {west 2} u_bank_w3 {west 3}
    u_bank_e0 {east 0} u_bank_e1 {east 1} u_bank_e2 {east 2} u_bank_e3 {east 3}
  }

  # Bumps on a 50 um pitch, centred on the die, VDD where column + row is even
  variable bump_pitch 50.0
  variable bump_pad 16.0

  # Upper mesh on M8 and M9: eight VDD and VSS pairs of 2 um straps to each 50 um bump pitch,
  # so every 16 um pad lies over two whole straps of each net
  variable upper_strap_width 2.0
  variable upper_pairs 8

  # Lower grid straps as width, spacing, pitch and offset from the core edge, in um
  variable m5_strap {0.12 0.072 10.8 5.4}
  variable m6_strap {0.288 0.096 5.4 0.513}
  variable m7_strap {0.544 0.128 10.8 2.7}

  proc round_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
  }

  proc round_down {value step} {
    return [expr {$step * floor($value / $step + 1e-9)}]
  }

  # Die, columns and rows for a bank of the given size, as a dict
  proc layout {width height} {
    variable edge_channel
    variable row_channel
    variable spine_width
    variable row_step
    variable column_step
    variable m5_offset

    set west_x [round_up $edge_channel $column_step]
    set shift [expr {fmod(2 * $m5_offset - $width, $column_step)}]
    if {$shift < 0} { set shift [expr {$shift + $column_step}] }
    set east_x [expr {[round_up [expr {$west_x + $width + $spine_width - $shift}] $column_step] + $shift}]
    set pitch [round_down [expr {$height + $row_channel}] $row_step]
    set bottom [round_down $edge_channel $row_step]
    set rows {}
    for {set row 3} {$row >= 0} {incr row -1} {
      lappend rows [format %.3f [expr {$bottom + $row * $pitch}]]
    }
    return [dict create \
      die_width [format %.3f [expr {$east_x + $width + $west_x}]] \
      die_height [format %.3f [expr {2 * $bottom + 3 * $pitch + $height}]] \
      west_x [format %.3f $west_x] east_x [format %.3f $east_x] row_y $rows \
      spine [list [format %.3f [expr {$west_x + $width}]] [format %.3f $east_x]]]
  }

  # Layout of the bank master in the loaded database
  proc current_layout {} {
    set master [[ord::get_db] findMaster wmu_bank]
    if {$master eq "NULL"} { error "plan.tcl: no wmu_bank master" }
    return [layout [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  }

  proc bank_origin {name} {
    variable banks
    set plan [current_layout]
    lassign [dict get $banks $name] column row
    set y [lindex [dict get $plan row_y] $row]
    if {$column eq "west"} {
      return [list [dict get $plan west_x] $y R0]
    }
    return [list [dict get $plan east_x] $y MY]
  }

  # Where a bank pin lands on the die, as the x and y of its centre
  proc bank_pin_centre {name pin} {
    set master [[ord::get_db] findMaster wmu_bank]
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "plan.tcl: wmu_bank has no pin $pin" }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set width [ord::dbu_to_microns [$master getWidth]]
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
    set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
    lassign [bank_origin $name] origin_x origin_y orientation
    if {$orientation eq "MY"} { set x [expr {$width - $x}] }
    return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
  }

  # Fill-bus corridors on the die, as x ranges over the west and the east column
  proc fill_corridors {} {
    set corridors {}
    foreach name {u_bank_w0 u_bank_e0} {
      set first [lindex [bank_pin_centre $name {l2f_in[0]}] 0]
      set last [lindex [bank_pin_centre $name {l2f_in[287]}] 0]
      lappend corridors [list [expr {min($first, $last)}] [expr {max($first, $last)}]]
    }
    return $corridors
  }

  # Left edges of the lower-grid strap pairs of one layer across the core. M5 pairs keep 1 um
  # clear of the fill corridors, where the bus crosses the channels straight on M5.
  proc strap_pairs {layer core_left core_right} {
    variable m5_strap
    variable m7_strap
    lassign [set ${layer}_strap] width spacing pitch offset
    set pair_width [expr {2 * $width + $spacing}]
    set corridors [expr {$layer eq "m5" ? [fill_corridors] : {}}]
    set result {}
    for {set x [expr {$core_left + $offset}]} {$x + $pair_width < $core_right} {set x [expr {$x + $pitch}]} {
      set clear 1
      foreach corridor $corridors {
        lassign $corridor west east
        if {$x + $pair_width > $west - 1.0 && $x < $east + 1.0} { set clear 0 }
      }
      if {$clear} { lappend result $x }
    }
    return $result
  }

  # Bump centres as {x y net}, as many as fit a pad inside the die
  proc bumps {die_width die_height} {
    variable bump_pitch
    variable bump_pad
    set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
    set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
    set x0 [expr {$die_width / 2.0 - $bump_pitch * ($columns - 1) / 2.0}]
    set y0 [expr {$die_height / 2.0 - $bump_pitch * ($rows - 1) / 2.0}]
    set result {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend result [list [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}] $net]
      }
    }
    return $result
  }
}

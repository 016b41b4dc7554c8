# Queue rings and heads along the spine
# A far head has the same wire length anywhere between its ring and its banks, and a ring anywhere
# between its port registers and the queue's head targets, so global placement tends to leave both
# beside the link pins, and the flit or the ring's next target then crosses the die in one cycle
# (runs 033 and 035). Each gets a region on the spine for global placement only (place_pre.tcl
# releases it with the bank regions). The rings lie between their pins and the pop copies, and the
# snoop queue's far head beside the mid-die channel.
# The heads that feed the southern rows (the client links' far heads and the snoop queue's own
# head) stand in two columns as tall as a bank pitch around the channel between those rows. Packed
# into one square at mid-die, their 1,819 bits all turned towards the port strips within a band of
# about 100 um, which held nearly all the overflow of the global route (run 045). In a column each
# bit's register can sit level with its pins in both rows, so the turns spread over the rows.
# The registers of the dispatcher's far pop copies join the far heads that they pop. Left to the
# placer, a copy sits where its eight banks' credit pulses pull it, and its pop then crosses to the
# far head.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set target_density 0.35

proc bank_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "head_regions.tcl: no instance $name" }
  return [$inst getBBox]
}
set west [[bank_box $block u_bank_w0] xMax]
set east [[bank_box $block u_bank_e0] xMin]
set spine_centre [expr {($west + $east) / 2}]
set mid_channel [expr {([[bank_box $block u_bank_w1] yMin] + [[bank_box $block u_bank_w2] yMax]) / 2}]
set north_channel [expr {([[bank_box $block u_bank_w0] yMin] + [[bank_box $block u_bank_w1] yMax]) / 2}]
set w2_middle [expr {([[bank_box $block u_bank_w2] yMin] + [[bank_box $block u_bank_w2] yMax]) / 2}]
set w3_middle [expr {([[bank_box $block u_bank_w3] yMin] + [[bank_box $block u_bank_w3] yMax]) / 2}]
set gap [expr {2 * $dbu}]
set column_offset [expr {40 * $dbu}]
set column_density 0.25
set column_min_width [expr {6 * $dbu}]

# Region name, where it goes (x from the spine's centre, y of one edge and which way it grows, or
# the y span of a column, in dbu), and the cells it holds
set regions [list \
  heads_north [list 0 [expr {$mid_channel + $gap}] up] {u_snp_rx.u_queue.far_inverted* u_snp_rx.u_queue.g_head*.u_far_gate.*
                                                          u_dispatch.u_snoop_far_pop.*} \
  heads_south [list [expr {-$column_offset}] $w3_middle column $w2_middle] {u_link_rx0.u_queue.far_inverted* u_link_rx0.u_queue.g_head*.u_far_gate.*
                                                          u_link_rx1.u_queue.far_inverted* u_link_rx1.u_queue.g_head*.u_far_gate.*
                                                          u_dispatch.u_request_far_pop.*} \
  heads_snoop [list $column_offset $w3_middle column $w2_middle] {u_snp_rx.u_queue.head_inverted* u_snp_rx.u_queue.g_head*.u_head_gate.*} \
  ring_snoop [list 0 $w2_middle centre] {u_snp_rx.u_queue.g_entry*} \
  ring_link0 [list [expr {-32 * $dbu}] $north_channel centre] {u_link_rx0.u_queue.g_entry*} \
  ring_link1 [list [expr {32 * $dbu}] $north_channel centre] {u_link_rx1.u_queue.g_entry*}]

foreach {name place patterns} $regions {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  if {[llength $members] < 2} { error "head_regions.tcl: nothing found for $name" }

  lassign $place x_offset y_edge direction y_top
  set side [expr {sqrt($area / $target_density)}]
  set width $side
  set height $side
  if {$direction eq "column"} {
    set height [expr {$y_top - $y_edge}]
    set width [expr {max($area / ($column_density * $height), $column_min_width)}]
  }
  set x0 [expr {[$core xMin] + $site_width * int(round(($spine_centre + $x_offset - $width / 2 - [$core xMin]) / $site_width))}]
  set x1 [expr {$x0 + $site_width * int(ceil($width / $site_width))}]
  switch $direction {
    up     { set y_low $y_edge }
    down   { set y_low [expr {$y_edge - $side}] }
    centre { set y_low [expr {$y_edge - $side / 2}] }
    column { set y_low $y_edge }
  }
  set y0 [expr {[$core yMin] + $row_height * int(round(($y_low - [$core yMin]) / $row_height))}]
  set y1 [expr {$y0 + $row_height * int(ceil($height / $row_height))}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "head_regions.tcl: %s %d cells, %.1f um2, region (%.1f %.1f) to (%.1f %.1f) um" $name [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

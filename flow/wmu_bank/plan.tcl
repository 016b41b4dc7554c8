# Bank floorplan in the partition's own frame, where east is the spine edge

namespace eval bank {
  variable macro_width 8.36
  variable macro_height 33.6
  variable site 0.054
  variable track 0.048

  # Channel between the pairs, which holds the fill corridor and its register block
  variable channel 21.6

  # The logic width left beside the macros and the channel is shared out in these proportions:
  # strip A (between the west pair), strip B (between the east pair) and the spine side.
  variable shares {16.6 13.1 28.6}

  # Three-macro columns stand this far from the north and south core edges and share the rest
  # of their free height as two gaps, so that nets from strip A can cross to the spine side on
  # M2 and M4 as well as M6.
  variable stack_margin 2.9

  variable fill_block_size {11.556 15.12}
  variable fill_corridor 20.784
  variable fill_stage u_fill_stage
  variable chains 4

  # Writeback head region, inset from the core's east edge for the output buffers under the pins
  variable writeback_head u_out.u_writeback_queue.head_data
  variable writeback_edge_gap 4.0
  variable writeback_density 0.4

  proc snap {value step} { return [format %.3f [expr {$step * round($value / $step)}]] }

  # Macro columns west to east: x of the west edge, orientation, g_macro indices north to south and
  # their y. Each west column of a pair is flipped so that both pin edges face the strip between
  # them. Origins in y are multiples of 48 nm, which puts the pins on M4 tracks.
  proc layout {x0 y0 x1 y1} {
    variable macro_width
    variable macro_height
    variable site
    variable track
    variable channel
    variable shares
    variable stack_margin
    variable fill_block_size
    variable fill_corridor
    variable columns
    variable corridor
    variable fill_block

    set logic [expr {($x1 - $x0) - 4 * $macro_width - $channel}]
    set total [tcl::mathop::+ {*}$shares]
    lassign [lmap share $shares { expr {$logic * $share / $total} }] strip_a strip_b

    set west_0 $x0
    set west_1 [snap [expr {$west_0 + $macro_width + $strip_a}] $site]
    set west_2 [snap [expr {$west_1 + $macro_width + $channel}] $site]
    set west_3 [snap [expr {$west_2 + $macro_width + $strip_b}] $site]

    set gap [expr {(($y1 - $y0) - 3 * $macro_height - 2 * $stack_margin) / 2}]
    set stack3 {}
    for {set k 2} {$k >= 0} {incr k -1} {
      lappend stack3 [snap [expr {$y0 + $stack_margin + $k * ($macro_height + $gap)}] $track]
    }
    set north [format %.3f [expr {$track * floor(($y1 - $macro_height) / $track)}]]
    set south [format %.3f [expr {$track * ceil($y0 / $track)}]]
    set stack2 [list $north $south]

    set columns [list \
      [list $west_0 MY {0 1 2} $stack3] \
      [list $west_1 R0 {3 4 5} $stack3] \
      [list $west_2 MY {6 7} $stack2] \
      [list $west_3 R0 {8 9} $stack2]]

    # Fill corridor (M5, both edges) and its register block at mid-height, centred in the channel
    set centre_x [expr {($west_1 + $macro_width + $west_2) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set corridor [lmap x [list [expr {$centre_x - $fill_corridor / 2}] [expr {$centre_x + $fill_corridor / 2}]] { format %.3f $x }]
    lassign $fill_block_size width height
    set fill_block [lmap value [list [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}] \
                                     [expr {$centre_x + $width / 2}] [expr {$centre_y + $height / 2}]] { format %.3f $value }]
  }
}

set core [[ord::get_db_block] getCoreArea]
bank::layout {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]

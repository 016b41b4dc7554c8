# Macro clock pins off the tree
# The tree builder would give the ten macros a tree of their own, balanced apart from the
# registers. cts_post.tcl hangs each pin on its launching registers' leaf net instead.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts_pre.tcl: [llength $::macro_clock_pins] macro clock pins taken off the tree"

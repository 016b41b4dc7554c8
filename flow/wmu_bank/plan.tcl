# Bank floorplan in the partition's own frame, where east is the spine edge

namespace eval bank {
  # Macro columns west to east: x of the west edge, orientation, g_macro indices north to south
  # and their y. Columns face in pairs, so each west column is flipped to turn its pin edge east.
  # The three-macro columns leave their 17 um of free height as two gaps between the macros, so
  # that the nets from strip A to the spine side can cross on M2 and M4 as well as M6.
  # Origins are multiples of 48 nm, which puts the pins on M4 tracks (place_macro would round).
  variable columns {
    {1.08   MY {0 1 2} {82.608 43.296 3.984}}
    {26.028 R0 {3 4 5} {82.608 43.296 3.984}}
    {55.998 MY {6 7}   {85.44 1.104}}
    {77.49  R0 {8 9}   {85.44 1.104}}
  }

  # Fill bus corridor (M5, both edges) and its register block at mid-height. Both lie in the
  # channel between the pairs, clear of the macros and their straps.
  variable corridor {34.8 55.584}
  variable fill_block {39.42 52.65 50.976 67.77}
  variable fill_stage u_fill_stage

  # One scan chain per horizontal band, north to south
  variable chains 4
}

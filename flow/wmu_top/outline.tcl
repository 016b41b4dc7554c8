# Die and core area for ORFS from the bank abstract: tclsh outline.tcl wmu_bank.lef die|core
source [file dirname [info script]]/plan.tcl

lassign $argv lef which
set file [open $lef]
set text [read $file]
close $file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} { error "outline.tcl: no SIZE in $lef" }

set plan [top::layout $width $height]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]
set margin 1.08
if {$which eq "die"} {
  puts [format "0 0 %.3f %.3f" $die_width $die_height]
} else {
  puts [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
}

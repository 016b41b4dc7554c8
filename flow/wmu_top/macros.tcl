# Banks in two columns of four, west as drawn and east mirrored, spine-side edges facing the spine
source $::env(PROJECT_DIR)/flow/wmu_top/plan.tcl

set block [ord::get_db_block]
set master [[ord::get_db] findMaster wmu_bank]
if {$master eq "NULL"} { error "macros.tcl: no wmu_bank master" }

# The die must be the one that plan.tcl derives from this bank
set plan [top::current_layout]
set die [$block getDieArea]
foreach {key value} [list die_width [$die xMax] die_height [$die yMax]] {
  if {abs([ord::dbu_to_microns $value] - [dict get $plan $key]) > 0.0005} {
    error "macros.tcl: $key is [ord::dbu_to_microns $value] um, the bank in the database needs [dict get $plan $key] um"
  }
}

set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  set name [$inst getName]
  if {![dict exists $top::banks $name]} { error "macros.tcl: $name is not in the floorplan" }
  lassign [top::bank_origin $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}
if {$placed != [dict size $top::banks]} { error "macros.tcl: placed $placed of [dict size $top::banks] banks" }

# Each bank must have landed where the plan put it
foreach name [dict keys $top::banks] {
  set inst [$block findInst $name]
  lassign [top::bank_origin $name] x y orientation
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation || abs([ord::dbu_to_microns [$box xMin]] - $x) > 0.0005 ||
      abs([ord::dbu_to_microns [$box yMin]] - $y) > 0.0005} {
    error "macros.tcl: $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient], planned $x $y $orientation"
  }
}

# Every signal pin of every bank must lie on a track of its layer
set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {[[$grid getTechLayer] getDirection] eq "HORIZONTAL"} {
    dict set tracks $layer [list y {*}[$grid getGridPatternY 0]]
  } else {
    dict set tracks $layer [list x {*}[$grid getGridPatternX 0]]
  }
}
set off 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [dict get $tracks $layer] axis origin count step
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $origin) % $step != 0} { incr off }
  }
}
if {$off} { error "macros.tcl: $off bank pins lie off their tracks" }
puts "macros.tcl: $placed banks placed, every pin on its track"

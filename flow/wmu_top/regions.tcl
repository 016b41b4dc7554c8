# Unit regions along the spine, in data-flow order: client receivers at the north end, snoop
# receiver at the south end, dispatcher at mid-spine. Only registers keep their unit's name
# after flattening, so the regions hold the registers and their logic follows them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [dict get [top::current_layout] spine] spine_west spine_east
set north [ord::dbu_to_microns [$core yMax]]
set south [ord::dbu_to_microns [$core yMin]]
set middle [expr {($north + $south) / 2.0}]
set centre [expr {($spine_west + $spine_east) / 2.0}]

# name, instance pattern, box west south east north in um
set regions [list \
  link_rx0 {u_link_rx0.*} [list $spine_west [expr {$north - 90.0}] $centre $north] \
  link_rx1 {u_link_rx1.*} [list $centre [expr {$north - 90.0}] $spine_east $north] \
  dispatch {u_dispatch.*} [list [expr {$centre - 20.0}] [expr {$middle - 10.0}] [expr {$centre + 20.0}] [expr {$middle + 10.0}]] \
  snp_rx   {u_snp_rx.*}   [list $spine_west $south $spine_east [expr {$south + 45.0}]]]

foreach {name pattern box} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "regions.tcl: nothing matches $pattern" }
  puts [format "regions.tcl: %-9s %5d instances in %.1f %.1f %.1f %.1f" $name $members {*}$box]
}

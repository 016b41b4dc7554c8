# Dispatch slice and port mux of each bank in a region beside the bank's spine-side pins
#
# A credit pulse leaves a bank, passes the bank's select logic and the 3:1 port mux, and must be
# back at the same bank's inputs in one cycle. Left to itself the placer spreads this logic over the
# spine (run 024: 180 ps of wire before the select). Each bank's cells therefore get a region on the
# bank's side of the spine for global placement only. The same file is the hook ahead of detailed
# placement, where it drops the regions again, so that repair and hold buffers are free to go
# anywhere and legalization only tidies what global placement left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release
set regions [$block getRegions]
if {[llength $regions]} {
  set released 0
  foreach region $regions {
    foreach group [$region getGroups] {
      incr released [llength [$group getInsts]]
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "bank_regions.tcl: released $released cells from [llength $regions] regions"
  return
}

set banks {u_bank_w0 u_bank_w1 u_bank_w2 u_bank_w3 u_bank_e0 u_bank_e1 u_bank_e2 u_bank_e3}
set target_density 0.35
set min_width 16.0
set max_width 24.0

# Cells that drive the bank's inputs, back to the registers that feed them. The walk goes on
# through the bank's own dispatch registers (credit counters and link priority), whose next state
# is the same select logic.
proc slice_cells {block macro bank} {
  set cells [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || ![string match in_* [$mterm getName]]} continue
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]] || [$net getSigType] ne "SIGNAL"} continue
    dict set seen [$net getId] 1
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $cells [$inst getId]]} continue
      set inputs {}
      if {[$master isSequential]} {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match "u_dispatch.g_bank\\\[$bank\\\].*" $name]} continue
        lappend inputs [$inst findITerm D]
      } else {
        foreach input [$inst getITerms] {
          if {[[$input getMTerm] getIoType] eq "INPUT"} { lappend inputs $input }
        }
      }
      dict set cells [$inst getId] $inst
      foreach input $inputs {
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return $cells
}

# Slices, with the cells that more than one bank reaches (queue heads, shared buses) left out
set owners [dict create]
set slices [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
  set macro [$block findInst [lindex $banks $bank]]
  if {$macro eq "NULL"} { error "bank_regions.tcl: no instance [lindex $banks $bank]" }
  set cells [slice_cells $block $macro $bank]
  dict set slices $bank $cells
  foreach id [dict keys $cells] { dict incr owners $id }
}

# Regions
set core [$block getCoreArea]
set die_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
for {set bank 0} {$bank < 8} {incr bank} {
  set name [lindex $banks $bank]
  set macro [$block findInst $name]
  set members {}
  set area 0
  dict for {id inst} [dict get $slices $bank] {
    if {[dict get $owners $id] != 1} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![llength $members]} { error "bank_regions.tcl: no cells of their own for $name" }

  set box [$macro getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {$area / ($height * $target_density) / $dbu}]
  set width [expr {min(max($width, $min_width), $max_width)}]
  set width [expr {$site_width * int(ceil($width * $dbu / $site_width))}]
  if {[$box xMax] < $die_centre} {
    set x0 [expr {[$core xMin] + $site_width * int(ceil(double([$box xMax] - [$core xMin]) / $site_width))}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[$core xMin] + $site_width * int(floor(double([$box xMin] - [$core xMin]) / $site_width))}]
    set x0 [expr {$x1 - $width}]
  }
  set y0 [expr {[$core yMin] + $row_height * int(ceil(double([$box yMin] - [$core yMin]) / $row_height))}]
  set y1 [expr {[$core yMin] + $row_height * int(floor(double([$box yMax] - [$core yMin]) / $row_height))}]

  set region [odb::dbRegion_create $block "slice_$name"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "slice_$name"]
  foreach inst $members { $group addInst $inst }
  puts [format "bank_regions.tcl: %s %d cells, %.1f um2, region %.2f to %.2f um in x, %.0f%% full" $name \
    [llength $members] [expr {$area / $dbu / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}

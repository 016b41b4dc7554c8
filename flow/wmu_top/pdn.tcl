# Top power grid: M1 and M2 rails, M5 and M6 straps over the spine and channels, M7 straps down
# to the banks' M6 pins, and an M8 and M9 mesh under the bumps
source $::env(PROJECT_DIR)/flow/wmu_top/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

lassign $top::m5_strap width spacing pitch
foreach x [top::strap_pairs m5 $core_left $core_right] {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [expr {$x - $core_left}] \
    -number_of_straps 1
}

lassign $top::m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $top::m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Upper mesh, phased on the bumps: a VDD strap is centred a quarter pair pitch before each bump
# centre, and its VSS partner a quarter pitch after it
set bumps [top::bumps $die_width $die_height]
set first_x [lindex $bumps 0 0]
set first_y [lindex $bumps 0 1]
set width $top::upper_strap_width
set pitch [expr {$top::bump_pitch / $top::upper_pairs}]
set spacing [expr {$pitch / 2.0 - $width}]
set shift [expr {$pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -starts_with POWER \
  -offset [expr {fmod($first_y - $shift - $core_bottom, $pitch)}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -starts_with POWER \
  -offset [expr {fmod($first_x - $shift - $core_left, $pitch)}]

# Connections
# V6 cuts get a 78 nm pitch, because pdngen's default array breaks the deck's V6 spacing, and
# V8 cuts 114 nm for the same reason on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells wmu_bank -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

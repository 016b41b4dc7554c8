# Plain flops become scan flops (SDFH), SE on scan_en; SI is left for the stitch after placement.
# ASAP7's SDFH has QN only, like the DFFHQN it replaces, so the functional logic is unchanged.
# Flops named by SCAN_EXCLUDE (reset synchronizers, TAP, capture control) stay plain.

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap.tcl: no scan_en net" }
set db [ord::get_db]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set name [$inst getName]
  set keep 0
  foreach pattern $excluded { if {[string match $pattern $name]} { set keep 1 } }
  if {$keep} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} { error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$flavour" }

  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped to SDFH"

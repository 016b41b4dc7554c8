# Scan swap of the top's own flops
# The common swap takes every plain flop. The flops that must stay off the chains (SCAN_EXCLUDE)
# are put back on their plain cell afterwards, with the same connections.
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set restored 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {!$excluded} continue

  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [$db findMaster "DFFHQNx${drive}_ASAP7_75t_$flavour"] $name]
  dict for {pin net} $nets { [$plain findITerm $pin] connect $net }
  incr restored
}
puts "scan_swap.tcl: $restored flops kept off the chains"

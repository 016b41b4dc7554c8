# Chains of the top's own flops, then a check that each ends on its own port
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set first $::env(SCAN_FIRST_PORT)
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [expr {$first + $chain}]
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
  }
  if {$driver eq "" || ![regexp {^(SDFH|BUF)} [$driver getName]]} { error "scan_stitch.tcl: scan_out\[$port\] is not driven by its chain" }
}

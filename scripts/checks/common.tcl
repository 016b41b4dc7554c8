# Verdicts and cell classes shared by the database and timing checks

proc pass {figure} {
  puts "CHECK $::check_name PASS $figure"
  exit 0
}

proc fail {figure reason} {
  puts "CHECK $::check_name FAIL $figure $reason"
  exit 1
}

proc read_database {} {
  if {![info exists ::env(ODB)] || $::env(ODB) eq ""} { fail - "not built (no database given)" }
  if {![file exists $::env(ODB)]} { fail - "not built ($::env(ODB))" }
  if {[catch {read_db $::env(ODB)} message]} { fail - "cannot read $::env(ODB): $message" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { fail - "no block in $::env(ODB)" }
  return $block
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fillers and decaps are CORE SPACER in the kit's LEF. They only fill free rows, so they count
# as neither cells nor used area.
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_logic {master} {
  return [expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc is_flop {master} {
  return [expr {[$master isSequential] && [regexp {^S?DF} [$master getName]]}]
}

proc flavour {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> tag]} {
    fail - "cell [$master getName] has no Vt suffix"
  }
  return [dict get {L LVT R RVT SL SLVT SRAM SRAM} $tag]
}

# Clock buffers are the buffers and inverters that drive a clock net, or that the tree builder
# named clkbuf_. Before clock-tree synthesis there are none.
proc clock_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    if {[string match clkbuf_* [$inst getName]]} {
      lappend found $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

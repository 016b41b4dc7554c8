# Verdicts and cell classes shared by the database and timing checks

set ::read_files {}

proc verdict {word text} {
  if {[llength $::read_files]} { append text "; read [join $::read_files {, }]" }
  puts "CHECK $::check_name $word $text"
}

proc pass {figure} {
  verdict PASS $figure
  exit 0
}

proc fail {figure reason} {
  verdict FAIL "$figure $reason"
  exit 1
}

# The newest complete database of the results folders in RESULTS, or the file in ODB
proc read_database {} {
  if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set database $::env(ODB)
  } elseif {[info exists ::env(RESULTS)] && $::env(RESULTS) ne ""} {
    set script [file join [file dirname [info script]] newest_database.py]
    if {[catch {exec python3 $script {*}$::env(RESULTS)} database]} { fail - "not built ($database)" }
  } else {
    fail - "no database given"
  }
  if {![file exists $database]} { fail - "not built ($database)" }
  set ::database $database
  lappend ::read_files "$database ([clock format [file mtime $database] -format {%H:%M} -gmt 1])"
  if {[catch {read_db $database} message]} { fail - "cannot read $database: $message" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { fail - "no block in $database" }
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

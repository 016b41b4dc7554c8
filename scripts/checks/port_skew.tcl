# Clock arrival at the registers on both sides of every bank port, seen from the top's clock root
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "port_skew"}]
source [file join [file dirname [info script]] flat_design.tcl]

# The specification allows port registers 5% of the period from their mean (41.7 ps at 1.2 GHz,
# 200 ps in shift). We hold them to 30 ps, a margin of our own and the other figure of sign-off's
# rule for the kit, so that a pass holds under either reading of that rule.
set share_limit 0.05
set ps_limit 30.0

# Register clock pins, clock gates aside: they are not sinks of the tree
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] { dict set gates [get_full_name $cell] 1 }
set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {![dict exists $gates $inst]} { dict set clock_pin $inst $pin }
}

proc registers_of {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::clock_pin $name]} { lappend found $name }
  }
  return $found
}

# Registers behind each bank port and at the top's end of the same paths. The test controls carry
# no port path, because case analysis holds them in every mode timed here (scan_en at the scan
# flops in shift).
set inside {}
set outside {}
set parts [expr {[llength $banks] ? $banks : {""}}]
foreach bank $parts {
  set inputs {}
  set outputs {}
  if {$bank eq ""} {
    set ports [get_ports *]
  } else {
    set ports [get_pins $bank/*]
  }
  foreach port $ports {
    if {[get_property $port name] in {clk test_mode scan_en}} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  set near [concat [registers_of [get_fanout -from $inputs -endpoints_only -only_cells]] \
                   [registers_of [get_fanin -to $outputs -startpoints_only -only_cells]]]
  dict set inside $bank [lsort -unique $near]
  if {$bank ne ""} {
    set far [concat [registers_of [get_fanin -to $inputs -startpoints_only -only_cells]] \
                    [registers_of [get_fanout -from $outputs -endpoints_only -only_cells]]]
    dict set outside $bank [lsort -unique $far]
  }
}

# Insertion of one register: its rising clock edge, midway between early and late, less the
# arrival of that edge at the clock's source port
proc insertion {register} {
  set pin [dict get $::clock_pin $register]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} { return [list [get_full_name $pin]] }
  set clock [lindex $clocks 0]
  set source [lindex [get_property $clock sources] 0]
  set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $source arrival_min_rise] [get_property $source arrival_max_rise]]
  foreach time $times {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      return [list [get_full_name $pin]]
    }
  }
  lassign $times pin_early pin_late source_early source_late
  return [list [get_property $clock name] [expr {($pin_early + $pin_late - $source_early - $source_late) / 2.0}]]
}

# Group by clock, and by side for the report. A bank register behind the fill bus is also on the
# far side of its northern neighbour's port, and counts once, as its own bank's.
set times {}
set unclocked {}
set seen {}
foreach side {inside outside} {
  dict for {bank registers} [set $side] {
    foreach register $registers {
      if {[dict exists $seen $register]} continue
      dict set seen $register 1
      set found [insertion $register]
      if {[llength $found] == 1} {
        lappend unclocked [lindex $found 0]
      } elseif {[llength $found] == 2} {
        lassign $found clock time
        dict lappend times $clock [list $register $bank $side $time]
      }
    }
  }
}

# Registers of a clock that reaches no bank register meet the bank ports only through synchronizers
set bank_clocks {}
dict for {clock entries} $times {
  if {"inside" in [lmap entry $entries {lindex $entry 2}]} { lappend bank_clocks $clock }
}
set times [dict filter $times script {clock entries} { expr {$clock in $bank_clocks} }]
if {![dict size $times] && ![llength $unclocked]} { fail - "no clocked register on a bank port" }

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set figures {}
set faults {}
dict for {clock entries} $times {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min($share_limit * $period, $ps_limit)}]
  set average [mean [lmap entry $entries {lindex $entry 3}]]
  set worst {}
  set worst_offset 0.0
  set late 0
  foreach entry $entries {
    set offset [expr {[lindex $entry 3] - $average}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst $entry
    }
    if {abs($offset) > $limit} { incr late }
  }

  set text [format "%s: %d registers, mean insertion %.1f ps, worst %+.1f ps at %s against %.1f ps" \
    $clock [llength $entries] $average $worst_offset [lindex $worst 0] $limit]

  # Mean insertion of each bank's own registers and of the top's registers facing it
  if {[llength $banks]} {
    set groups {}
    foreach entry $entries {
      lassign $entry register bank side time
      dict lappend groups [list $bank $side] $time
    }
    set bank_means {}
    set top_means {}
    dict for {key values} $groups {
      lassign $key bank side
      if {$side eq "inside"} {
        lappend bank_means [format "%s %.1f" [string range $bank 7 end] [mean $values]]
      } else {
        lappend top_means [mean $values]
      }
    }
    append text "; banks [join $bank_means {, }]"
    if {[llength $top_means]} {
      append text [format ", top side %.1f to %.1f" [tcl::mathfunc::min {*}$top_means] [tcl::mathfunc::max {*}$top_means]]
    }
  }
  puts $text
  lappend figures $text
  if {$late} { lappend faults "$late registers of $clock off the mean by more than [format %.1f $limit] ps" }
}

foreach pin [lrange $unclocked 0 19] { puts "no rising clock arrival at $pin" }
set figure [expr {[llength $figures] ? "[join $figures {; }] ($mode at $corner)" : "- ($mode at $corner)"}]
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] port registers without a rising clock arrival (first [lindex $unclocked 0])"
}
if {[llength $faults]} { fail $figure [join $faults ", "] }
pass $figure

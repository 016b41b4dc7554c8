# Clock skew at the queue heads' clock gates and the late-pop registers, after the tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] [file tail $::env(SDC)]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set out $::env(OUT)
set block [ord::get_db_block]
sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] clock_name clock_pins means
set top_mean [expr {1e12 * [dict get $means slow]}]

proc plain {name} { return [string map {\\ {}} $name] }

# Register clock pins below a clock net, through the tree's buffers
proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $inst
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend found {*}[flops_below [$other getNet]] }
    }
  }
  return $found
}

# Buffers of the tree below a clock net, and how many of them are the tree builder's delay buffers
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set inst [$iterm getInst]
    lappend found [$inst getName]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend found {*}[buffers_below [$other getNet]] }
    }
  }
  return $found
}

# Skew buffers (clkskew_*) straight above a clock pin
proc skew_above {inst} {
  set count 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL" || ![string match clkskew_* [$driver getName]]} break
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# Rising clock arrival at a pin at the slow corner, in ps
proc arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]}]
}

# Worst slack in ps over a set of pins, from the pins' own slacks, or an empty string
proc worst {pins side} {
  set values {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && abs($slack) < 1e6} { lappend values $slack }
  }
  if {![llength $values]} { return "" }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

proc show {value} { return [expr {$value eq "" ? "-" : $value}] }

# Setup and hold into and out of a set of registers, the worst over both corners
proc window {insts} {
  set inputs {}
  set outputs {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin_name in {D SI}} {
        lappend inputs [sta::find_pin "[$inst getName]/$pin_name"]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [sta::find_pin "[$inst getName]/$pin_name"]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap inst $insts { arrival "[$inst getName]/CLK" }]] / [llength $insts]}]
  return [list $mean [worst $inputs max] [worst $outputs max] [worst $inputs min] [worst $outputs min]]
}

# Head and far-head gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_queue.g_head* [plain [$inst getName]]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} { string compare [plain [$a getName]] [plain [$b getName]] }}} $gates]

set table [open $out/skew_gates.txt w]
puts $table [format "top registers at %.1f ps (SS); offset is the flops' mean against it" $top_mean]
puts $table [format "%-44s %5s %7s %5s %8s %8s %7s %8s %8s %8s %8s %8s %8s %8s" gate flops buffers skew clk_ps flops_ps offset ena_ps \
  ena_hold in_ps out_ps in_hold out_hold margin]
foreach gate $gates {
  set name [$gate getName]
  set flops [flops_below [[$gate findITerm GCLK] getNet]]
  set ena [sta::find_pin $name/ENA]
  set ena_setup [worst [list $ena] max]
  set ena_hold [worst [list $ena] min]
  lassign [window $flops] mean in_setup out_setup in_hold out_hold
  # How far the branch can move later: the ENA needs it, the paths out of the flops pay for it
  set margin [expr {$ena_setup eq "" || $out_setup eq "" ? "-" : [format %.1f [expr {$out_setup - $ena_setup}]]}]
  set buffers [buffers_below [[$gate findITerm GCLK] getNet]]
  set delay_buffers [llength [lsearch -all $buffers delaybuf_*]]
  puts $table [format "%-44s %5d %7s %5d %8.1f %8.1f %+7.1f %8s %8s %8s %8s %8s %8s %8s" [plain $name] [llength $flops] \
    [llength $buffers]/$delay_buffers [skew_above $gate] \
    [arrival $name/CLK] $mean [expr {$mean - $top_mean}] [show $ena_setup] [show $ena_hold] [show $in_setup] [show $out_setup] \
    [show $in_hold] [show $out_hold] $margin]
  flush $table
}
close $table
puts [exec cat $out/skew_gates.txt]

# Late-pop registers outside the gates
set groups [list \
  link0_credit   {u_link_rx0.u_credit.credit*} \
  link1_credit   {u_link_rx1.u_credit.credit*} \
  link0_target   {u_link_rx0.u_queue.head_target*} \
  link1_target   {u_link_rx1.u_queue.head_target*} \
  snoop_target   {u_snp_rx.u_queue.head_target*} \
  link0_pop      {u_link_rx0.u_queue.pop_target*} \
  link1_pop      {u_link_rx1.u_queue.pop_target*} \
  snoop_pop      {u_snp_rx.u_queue.pop_target*} \
  link0_state    {u_link_rx0.u_queue.head_valid* u_link_rx0.u_queue.buffered* u_link_rx0.u_queue.read_slot*} \
  link1_state    {u_link_rx1.u_queue.head_valid* u_link_rx1.u_queue.buffered* u_link_rx1.u_queue.read_slot*} \
  snoop_state    {u_snp_rx.u_queue.head_valid* u_snp_rx.u_queue.buffered* u_snp_rx.u_queue.read_slot*} \
  config_empty   {u_cfg.empty*}]

set table [open $out/skew_registers.txt w]
puts $table [format "%-14s %5s %8s %7s %8s %8s %8s %8s" group flops clk_ps offset in_ps out_ps in_hold out_hold]
foreach {group patterns} $groups {
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set name [plain [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend members $inst; break }
    }
  }
  if {![llength $members]} {
    puts $table [format "%-14s %5d" $group 0]
    continue
  }
  lassign [window $members] mean in_setup out_setup in_hold out_hold
  puts $table [format "%-14s %5d %8.1f %+7.1f %8s %8s %8s %8s" $group [llength $members] $mean [expr {$mean - $top_mean}] [show $in_setup] \
    [show $out_setup] [show $in_hold] [show $out_hold]]
  flush $table
}
close $table
puts [exec cat $out/skew_registers.txt]

# First failing endpoints by group, bit indices folded
proc endpoint_groups {side file} {
  set limit 200
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
  set counts {}
  set worst_of {}
  foreach path [lrange $paths 0 [expr {$limit - 1}]] {
    set pin [plain [get_full_name [get_property $path endpoint]]]
    regsub -all {\[[0-9]+\]} $pin {[*]} group
    regsub {\$_[A-Z0-9_]+_} $group {} group
    set slack [get_property $path slack]
    dict incr counts $group
    if {![dict exists $worst_of $group] || $slack < [dict get $worst_of $group]} { dict set worst_of $group $slack }
  }
  set table [open $file w]
  puts $table [format "%-72s %6s %9s" endpoints count worst_ps]
  foreach pair [lsort -real -index 1 [lmap group [dict keys $worst_of] { list $group [dict get $worst_of $group] }]] {
    lassign $pair group slack
    puts $table [format "%-72s %6d %9.1f" $group [dict get $counts $group] $slack]
  }
  close $table
  puts [exec cat $file]
}

endpoint_groups max $out/skew_endpoints.txt
endpoint_groups min $out/skew_hold_endpoints.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 -fields {cap fanout} > $out/skew_hold_worst.txt
report_worst_slack -max
report_worst_slack -min
report_tns

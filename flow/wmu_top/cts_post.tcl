# Bank clock offsets, then hold repair against the built tree
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
# Hook scripts are sourced inside a procedure, so what the procedures below share is global.
set ::banks {u_bank_w0 u_bank_w1 u_bank_w2 u_bank_w3 u_bank_e0 u_bank_e1 u_bank_e2 u_bank_e3}
set delay_master BUFx8_ASAP7_75t_L
set stage_delay 21.8

# Bank insertion delay per corner, midway between the view's min and max clock tree paths of a rising edge
proc bank_insertion {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $lib] ne "wmu_bank_$corner.lib"} continue
    set file [open $lib]
    set text [read $file]
    close $file
    set values {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
      if {![regexp $pattern $text -> value]} {
        error "cts_post.tcl: no $side clock tree path in $lib"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "cts_post.tcl: no wmu_bank view for the $corner corner"
}

# Mean arrival at the top's registers and the arrival at each bank clk pin, in ps, as a dict per corner
proc clock_offsets {} {
  # Clock nets of an ideal clock get no wire parasitics, so the clocks are propagated first.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set result {}
  foreach corner {slow fast} {
    dict set result $corner top [expr {1e12 * [dict get $means $corner]}]
    dict set result $corner insertion [bank_insertion $corner]
  }
  foreach bank $::banks {
    set vertex [lindex [[sta::find_pin $bank/clk] vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
      dict set result $corner $bank [expr {1e12 * $time}]
    }
  }
  return $result
}

# How late each bank's registers are against the top's, in ps at one corner
proc lateness {offsets corner bank} {
  set values [dict get $offsets $corner]
  return [expr {[dict get $values $bank] + [dict get $values insertion] - [dict get $values top]}]
}

proc report_offsets {offsets title} {
  puts "cts_post.tcl: $title"
  foreach corner {slow fast} {
    set line [format "  %-4s top registers %6.1f ps, bank insertion %6.1f ps, bank registers late by" $corner \
      [dict get $offsets $corner top] [dict get $offsets $corner insertion]]
    foreach bank $::banks { append line [format " %s %+.1f" [string range $bank 7 end] [lateness $offsets $corner $bank]] }
    puts $line
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# Clock sinks below a net: register and macro clock pins, found through buffers and clock cells
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} { set output $other }
    }
    if {$output eq "NULL" || [[$inst getMaster] isBlock]} {
      lappend found $iterm
    } else {
      lappend found {*}[sinks_below [$output getNet]]
    }
  }
  return $found
}

# Banks below a delay buffer of the tree builder, or nothing when a register of the top is below it
# too. Reset registers of the bank branches do not count.
proc banks_below {inst} {
  set found {}
  foreach sink [sinks_below [[$inst findITerm Y] getNet]] {
    set name [[$sink getInst] getName]
    if {[string match u_rst_sync.* $name]} continue
    if {$name ni $::banks} { return {} }
    if {$name ni $found} { lappend found $name }
  }
  return $found
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Shift clock repeaters
# The tree builder clones a branch's merge gate beside each of the branch's two banks (run 056:
# clone_1_u_clk_ctl_g1.u_merge), and the shift gate's net, which is no clock in these constraints,
# then runs 380 um across the die to the far copy unbuffered (1.37 ns of slew at SS in run 056).
# Each merge gate's shift input farther than one span from its shift gate gets a chain of BUFx12
# along the way, one every span.
set repeater_master BUFx12_ASAP7_75t_L
set span [expr {60 * [$block getDbUnitsPerMicron]}]
set repeaters 0
foreach group {g0 g1 g2 g3 top} {
  set driver [$block findInst u_clk_ctl_$group.u_shift_gate]
  lassign [$driver getLocation] from_x from_y
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    lassign [$load getLocation] to_x to_y
    set stages [expr {int(([tcl::mathfunc::abs [expr {$to_x - $from_x}]] + [tcl::mathfunc::abs [expr {$to_y - $from_y}]]) / $span)}]
    # insert_buffer appends a number to the names it is given, so each new repeater is found as
    # the driver of the pin that it took over
    set load_iterm $iterm
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set fraction [expr {double($stage) / ($stages + 1)}]
      set x [expr {round($from_x + $fraction * ($to_x - $from_x))}]
      set y [expr {round($from_y + $fraction * ($to_y - $from_y))}]
      set pin "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"
      insert_buffer -buffer_cell $repeater_master -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name shift_repeater -net_name shift_repeater_net
      set load_iterm [[driver_of [$load_iterm getNet]] getInst]
      set load_iterm [$load_iterm findITerm A]
      incr repeaters
    }
  }
}
puts "cts_post.tcl: $repeaters shift clock repeaters"

# Shift phases against the capture tree
# The tree below each merge gate is balanced for clk alone, so in shift every register below a merge
# gate is late by the gate's shift arrival less its capture arrival. Those offsets differ with the
# distance from the shift gate, and run 070 read the two banks of phase 0 about 210 ps apart in
# shift at SS (w0 544.6 ps, e2 755.7 ps), with 183 ps of hold missed into the top's fail registers.
# Each merge gate's shift input is delayed in whole BUFx8 stages up to the latest offset, so that
# every phase reaches its registers with the same skew as clk.
set phase_ports [get_ports {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]
unset_case_analysis $phase_ports
foreach phase {0 1 2 3} { create_clock -name shift_probe_$phase -period 4000 [get_ports scan_clk_p$phase] }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin clock} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals $clock slow]} { error "cts_post.tcl: no $clock arrival at $pin" }
  return [expr {1e12 * [dict get $arrivals $clock slow]}]
}

proc shift_offsets {} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_clk_ctl_(g[0-3]|top)\.u_merge$} [$inst getName] -> group]} continue
    set phase [expr {$group eq "top" ? 0 : [string index $group 1]}]
    set name [$inst getName]
    dict set offsets $name [expr {[pin_arrival $name/B shift_probe_$phase] - [pin_arrival $name/A clk]}]
  }
  return $offsets
}

set offsets [shift_offsets]
set latest [tcl::mathfunc::max {*}[dict values $offsets]]
set shift_delays 0
dict for {name offset} $offsets {
  set stages [expr {round(($latest - $offset) / $stage_delay)}]
  puts [format "cts_post.tcl: merge gate %s shift offset %.1f ps, %d delay stages" $name $offset $stages]
  set box [[$block findInst $name] getBBox]
  for {set i 0} {$i < $stages} {incr i} {
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $name/B] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name shift_delay -net_name shift_delay_net
    incr shift_delays
  }
}
estimate_parasitics -placement
dict for {name offset} [shift_offsets] { puts [format "cts_post.tcl: merge gate %s shift offset %.1f ps after %d delay buffers" $name $offset $shift_delays] }
foreach phase {0 1 2 3} { delete_clock [get_clocks shift_probe_$phase] }
set_case_analysis 0 $phase_ports

# Capture controller on the capture gates' own clock
# The tree builder balances u_occ with the registers behind the five clock controllers, about 800 ps
# after the capture gates that its enable opens (run 016). Its flops feed only those gates, so they
# go onto the clock net of the latest gate: the enable then keeps its hold at every gate and has
# most of a cycle of setup to the earliest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set gate_net NULL
set gate_arrival 0
foreach group {g0 g1 g2 g3 top} {
  set pin u_clk_ctl_$group.u_capture_gate.u_icg/CLK
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set arrival [tcl::mathfunc::max {*}[dict values [dict get [::clock_arrival::at_vertex $vertex rise] clk]]]
  puts [format "cts_post.tcl: capture gate %s clocked at %.1f ps" $group [expr {1e12 * $arrival}]]
  if {$gate_net eq "NULL" || $arrival > $gate_arrival} {
    set gate_arrival $arrival
    set gate_net [[[$block findInst u_clk_ctl_$group.u_capture_gate.u_icg] findITerm CLK] getNet]
  }
}
set found 0
foreach inst [$block getInsts] {
  if {![string match u_occ.* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  incr found
  if {[$clock getNet] eq $gate_net} continue
  $clock disconnect
  $clock connect $gate_net
}
if {$found != 5} { error "cts_post.tcl: $found capture controller flops, 5 expected" }

# The tree builder's own latency balancing already counts the insertion delay of the bank views.
# Banks that it leaves more than half a buffer stage off are trimmed in whole BUFx8 stages (about
# 22 ps at SS): late banks first lose delay buffers that feed only late banks, then the top branch
# is delayed at its root for what is left, and early banks get a chain at their clk pin.
set offsets [clock_offsets]
report_offsets $offsets "after the tree builder"
set steps {}
foreach bank $::banks { dict set steps $bank [expr {round([lateness $offsets slow $bank] / $stage_delay)}] }

set removed 0
foreach bank $::banks {
  set net [[[$block findInst $bank] findITerm clk] getNet]
  while {[dict get $steps $bank] > 0 && $net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
    if {$input eq "NULL"} break
    set next [$input getNet]
    if {[string match delaybuf_* [$inst getName]]} {
      set below [banks_below $inst]
      if {[llength $below] && [tcl::mathfunc::min {*}[lmap other $below { dict get $steps $other }]] > 0} {
        remove_buffer $inst
        incr removed
        foreach other $below { dict incr steps $other -1 }
      }
    }
    set net $next
  }
}

set root_delay [tcl::mathfunc::max 0 {*}[dict values $steps]]
if {$root_delay} {
  foreach inst [$block getInsts] {
    if {![string match *u_clk_ctl_top.u_merge [$inst getName]]} continue
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $root_delay} {incr i} {
      insert_buffer -buffer_cell $delay_master -net [[[$inst findITerm Y] getNet] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkdelay_top_$i -net_name clkdelay_top_net_$i
    }
  }
  foreach bank $::banks { dict incr steps $bank -$root_delay }
}

set added 0
foreach bank $::banks {
  set box [[[$block findInst $bank] findITerm clk] getBBox]
  for {set i 0} {$i < -[dict get $steps $bank]} {incr i} {
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $bank/clk] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clkdelay_${bank}_$i -net_name clkdelay_${bank}_net_$i
    incr added
  }
}
if {$removed || $root_delay || $added} {
  set offsets [clock_offsets]
  report_offsets $offsets "after $removed delay buffers removed, $root_delay added at the top root and $added at the banks"
}

detailed_placement
global_connect

# Constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only now. SDC_FILE is unset by
# this stage, so the path comes under its own name.
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_DIR)
read_sdc $::env(TOP_SDC)
cd $here
set_propagated_clock [all_clocks]

# Scan order by clock leaf
source $::env(PROJECT_DIR)/flow/common/scan_order.tcl

# Setup, then hold repair at both corners
# On the run 008 placement and on the run 010 netlist, setup repair after the tree stalled within
# its first few hundred moves on the snoop receiver's head gate enable (runs 012 and 016), so this
# stage repaired hold only. The two-slot head took every gate enable off the failing endpoints
# (run 047), yet without a setup repair here the top went from -79.0 ps placed to -219.3 ps after
# the tree (run 054) and -386.6 ps routed (run 056), since the route has no repair either. Setup
# repair runs first, on the worst tenth of the failing endpoints (TNS_END_PERCENT), as in the bank.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Slew and capacitance after the tree
# The tree builder also clones clock gates whose registers lie apart (run 063 trial: the writeback
# sender's port gate), and their enables then cross the die unbuffered, up to 635 ps of slew at
# SS. Global route repairs nothing on the top, so repair_design runs here with a margin for the
# routed wires.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
repair_timing_helper -hold
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_offsets [clock_offsets] "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

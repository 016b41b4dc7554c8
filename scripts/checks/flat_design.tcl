# Flat layout in sta, one mode and one corner a session, with the constraints that sign-off reads
source [file join [file dirname [info script]] common.tcl]

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "top"}]
foreach variable {MODE CORNER} {
  if {![info exists ::env($variable)]} { fail - "$variable not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} { fail - "unknown corner $corner" }
if {$level ni {top bank}} { fail - "unknown level $level" }
set kit_corner [dict get {slow SS fast FF} $corner]
set banks [expr {$level eq "top" ? {u_bank_w0 u_bank_w1 u_bank_w2 u_bank_w3 u_bank_e0 u_bank_e1 u_bank_e2 u_bank_e3} : {}}]
set sdc_files [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/wmu_$level/$mode.sdc"}]
foreach sdc $sdc_files {
  if {![file exists $sdc]} { fail - "no constraints $sdc" }
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Netlist and parasitics of one level. NAME_NETLIST and NAME_SPEF name them outright; otherwise the
# newest final netlist among the sign-off run, the hand-off views and the flow is read, and its own
# parasitics must lie beside it.
proc level_files {name candidates} {
  if {[setting ${name}_NETLIST] ne ""} {
    set chosen [list [setting ${name}_NETLIST] [setting ${name}_SPEF]]
  } else {
    set chosen {}
    set newest 0
    foreach {netlist spef} $candidates {
      if {![file exists $netlist]} continue
      # A netlist written in the last minute may still be open in the tool that writes it
      if {[clock seconds] - [file mtime $netlist] < 60} continue
      if {[file mtime $netlist] > $newest} {
        set newest [file mtime $netlist]
        set chosen [list $netlist $spef]
      }
    }
    if {![llength $chosen]} {
      fail - "not built (no final netlist of the [string tolower $name]: [join [dict keys $candidates] {, }])"
    }
  }
  lassign $chosen netlist spef
  if {$netlist eq "" || ![file exists $netlist]} { fail - "not built ($netlist)" }
  if {$spef eq "" || ![file exists $spef]} { fail - "no parasitics for $netlist (${spef})" }
  foreach file [list $netlist $spef] {
    lappend ::read_files "$file ([clock format [file mtime $file] -format {%H:%M} -gmt 1])"
  }
  return $chosen
}

set top_out [setting TOP_OUT]
set top_results [setting TOP_RESULTS]
set bank_out [setting BANK_OUT]
set bank_views [setting BANK_VIEWS]
set bank_results [setting BANK_RESULTS]
set bank_candidates [list $bank_out/layout/final.v $bank_out/parasitics/$kit_corner.spef \
  $bank_views/wmu_bank.v $bank_views/wmu_bank_$corner.spef]
foreach folder $bank_results { lappend bank_candidates $folder/6_final.v $folder/6_final.spef }
lassign [level_files BANK $bank_candidates] bank_netlist bank_spef
if {$level eq "top"} {
  set top_candidates [list $top_out/layout/final.v $top_out/parasitics/$kit_corner.spef]
  foreach folder $top_results { lappend top_candidates $folder/6_final.v $folder/6_final.spef }
  lassign [level_files TOP $top_candidates] top_netlist top_spef
}

# Libraries of the corner
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$date.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeregfile_128x64.lib
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail - "cannot read $lib: $message" }
}

# Design
if {[catch {
  read_verilog $bank_netlist
  if {$level eq "top"} {
    read_verilog $top_netlist
  }
  link_design wmu_$level
} message]} { fail - "cannot link wmu_$level: $message" }
foreach instance $banks {
  if {[get_cells -quiet $instance] eq ""} { fail - "no partition $instance in $top_netlist" }
}

# Parasitics come before the SDC, whose port budgets follow the propagated clock arrival
if {[catch {
  if {$level eq "top"} {
    read_spef $top_spef
    foreach instance $banks { read_spef -path $instance $bank_spef }
  } else {
    read_spef $bank_spef
  }
} message]} { fail - "cannot read parasitics: $message" }

set ::clock_tree_built 1
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} { fail - "cannot read $sdc: $message" }
}
set_propagated_clock [all_clocks]

# Clock gates held open
# A gate whose SE pin the SDC holds at 1 is timed with SE at 0. That is scan_en at the banks' gates in
# shift, and the inverse of test_mode at the five capture gates in func and mbist. At 1, OpenSTA keeps
# only the gate's conditional falling arc and leaves the registers behind it untimed, while at 0 the
# clock takes every arc and ENA is checked too, which is the more pessimistic reading. A case against
# a driven constant crashes OpenSTA, so the port that holds the pin is freed, and every load of that
# port's buffer and inverter tree keeps the value it had, apart from the gates' SE pins.
proc tree_loads {root} {
  set loads {}
  set drivers [list $root]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    foreach pin [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
      if {[get_full_name $pin] eq [get_full_name $driver]} continue
      set cell [expr {[get_property $pin is_port] ? "" : [get_cells -of_objects $pin]}]
      set library_cell [expr {$cell eq "" ? "" : [get_property $cell liberty_cell]}]
      if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc open_gate_pins {} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend pins $pin }
  }
  return $pins
}

set open_gates [open_gate_pins]
if {[llength $open_gates]} {
  set roots {}
  foreach pin [get_fanin -to $open_gates -flat -startpoints_only -trace_arcs all] {
    if {[get_property $pin is_port] && [sta::pin_sim_logic_value $pin] in {0 1}} { lappend roots [get_ports [get_full_name $pin]] }
  }
  if {![llength $roots]} {
    fail - "SE of [llength $open_gates] clock gates held at 1 by no port (first [get_full_name [lindex $open_gates 0]])"
  }
  set load_values {}
  set gate_loads 0
  foreach root $roots {
    foreach pin [tree_loads $root] {
      set gate [expr {[get_property $pin is_port] ? "" : [get_cells -of_objects $pin]}]
      if {$gate ne "" && [string match ICG* [get_property $gate ref_name]] && [get_property $pin lib_pin_name] eq "SE"} {
        lappend load_values $pin 0
        incr gate_loads
      } else {
        lappend load_values $pin [sta::pin_sim_logic_value $pin]
      }
    }
  }
  unset_case_analysis $roots

  set held {0 {} 1 {}}
  foreach {pin value} $load_values {
    if {$value in {0 1} && [sta::pin_sim_logic_value $pin] ni {0 1}} { dict lappend held $value $pin }
  }
  dict for {value pins} $held {
    if {[llength $pins]} { set_case_analysis $value $pins }
  }
  set still_open [open_gate_pins]
  if {[llength $still_open]} {
    fail - "SE of [llength $still_open] clock gates still at 1, behind logic other than buffers and inverters (first [get_full_name [lindex $still_open 0]])"
  }
  puts "$mode: [llength $open_gates] clock gates held open by [join [lmap root $roots {get_full_name $root}] { and }];\
    [llength [dict get $held 1]] loads held at 1 and [llength [dict get $held 0]] at 0, $gate_loads of them clock gates"

  # Port budgets that at_mean_arrival set while the gates were shut follow the registers before the
  # gates only (126 ps at SS, against some 770 ps behind them), so the budget files that the mode
  # sources are read again. Budgets written in the mode's own file stay as they were read.
  foreach sdc $sdc_files {
    set text [read [set channel [open $sdc]]]
    close $channel
    foreach {line budgets} [regexp -all -inline -line {^source\s+(\S+)\s*$} $text] {
      if {![file exists $budgets]} continue
      set channel [open $budgets]
      set uses_arrival [string match *at_mean_arrival* [read $channel]]
      close $channel
      if {!$uses_arrival} continue
      if {[catch {source $budgets} message]} { fail - "cannot read $budgets again: $message" }
      puts "$mode: port budgets of $budgets set again with the gates open"
    }
  }
}

# The top's SDC knows no macros, so the banks' register files get here the derate that the bank's
# SDC gives them, because they have only a typical view.
if {$level eq "top"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Every loaded net must carry parasitics. Drivers with nothing to drive, such as the tree
# builder's dummy loads, have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail - "no parasitic annotation report" }
set unannotated 0
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set listed 1
  } elseif {[regexp {^Found} $line]} {
    set listed 0
  } elseif {$listed && [string trim $line] ne ""} {
    # get_nets takes no port, but a port's net carries the port's name
    set driver [string trim $line]
    set pin [get_pins -quiet $driver]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
  }
}
puts "[regexp -inline {Found \d+ unannotated drivers} $annotation], $unannotated of them on loaded nets"
if {$unannotated > 0} { fail - "$unannotated loaded nets without parasitics" }

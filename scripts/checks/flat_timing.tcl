# Flat timing across the hierarchy: setup and hold of the top with its eight banks
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "flat_timing"}]
source [file join [file dirname [info script]] flat_design.tcl]

# Endpoints that no clock edge reaches would leave the slack looking better than it is
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_report -> count] ? $count : 0}]
foreach line [lrange [split [string trim $unconstrained_report] "\n"] 0 20] { puts $line }

# Untimed registers
# OpenSTA counts a register whose clock pin sees only the wrong edge as constrained. A register
# whose data arrives must therefore also show a finite setup slack at one of its data pins.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

set timed {}
set arriving {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  set register [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[finite [get_property $pin slack_max]]} {
    dict set timed $register 1
  } elseif {![dict exists $timed $register]} {
    dict lappend arriving $register $pin
  }
}
set untimed {}
dict for {register pins} $arriving {
  if {[dict exists $timed $register]} continue
  foreach pin $pins {
    if {[finite [get_property $pin arrival_max_rise]] || [finite [get_property $pin arrival_max_fall]]} {
      lappend untimed $register
      break
    }
  }
}
foreach register [lrange $untimed 0 19] { puts "untimed register $register" }

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_failures [sta::endpoint_violation_count max]
set hold_failures [sta::endpoint_violation_count min]

set scope [expr {$level eq "top" ? "top with eight banks" : "bank alone"}]
set figure [format "setup %.1f ps (%d endpoints failing), hold %.1f ps (%d failing), %d unconstrained endpoints, %d untimed registers, %s at %s (%s)" \
  $setup $setup_failures $hold $hold_failures $unconstrained [llength $untimed] $mode $corner $scope]
set faults {}
if {$setup < 0 || $hold < 0} { lappend faults "negative slack" }
if {$unconstrained > 0} { lappend faults "unconstrained endpoints" }
if {[llength $untimed]} { lappend faults "untimed registers (first [lindex $untimed 0])" }
if {[llength $faults]} { fail $figure [join $faults ", "] }
pass $figure

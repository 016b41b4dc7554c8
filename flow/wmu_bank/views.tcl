# Bank hand-off views from the final database, one corner per session
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)

read_db $::env(BANK_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PROJECT_DIR)/constraints/wmu_bank/views.sdc

# The SPEF joins the hand-off set, and reading it back gives the timer the same parasitics. Early
# views of a placed bank, which only CI writes, take placement estimates instead.
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
  source $::env(PROJECT_DIR)/flow/wmu_bank/layers.tcl
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/wmu_bank_$corner.spef
  read_spef $out/wmu_bank_$corner.spef
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wmu_bank_$corner -cell_name wmu_bank $out/wmu_bank_$corner.lib

# Abstract
# The partition routes to M6 and the top only from M7, so the obstruction is the whole outline on
# M1 to M6 rather than the occupied-layer bloat, which leaves the 1.08 um ring inside the die open.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/wmu_bank.lef.raw
  set die [[ord::get_db_block] getDieArea]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [ord::dbu_to_microns $value] }]

  set raw [open $out/wmu_bank.lef.raw]
  set lef [open $out/wmu_bank.lef w]
  set skipping 0
  while {[gets $raw line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set skipping 1
      puts $lef "  OBS"
      foreach layer {M1 M2 M3 M4 M5 M6} {
        puts $lef "    LAYER $layer ;"
        puts $lef "      RECT [join $outline] ;"
      }
      puts $lef "  END"
      continue
    }
    if {$skipping} {
      if {[string trim $line] eq "END"} { set skipping 0 }
      continue
    }
    puts $lef $line
  }
  close $raw
  close $lef
  file delete $out/wmu_bank.lef.raw
}

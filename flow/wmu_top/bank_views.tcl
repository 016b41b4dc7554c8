# Bank abstract and timing view from its latest database, one corner per session
set corner $::env(CORNER)
set stage $::env(BANK_STAGE)
set out $::env(VIEWS_DIR)

read_db $::env(BANK_ODB)
foreach lib $::env(BANK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PROJECT_DIR)/constraints/wmu_top/bank_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as far as the stage allows
if {$stage >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name wmu_bank_$corner -cell_name wmu_bank $out/wmu_bank_$corner.lib

# Abstract
# The occupied-layer bloat starts at the first macro column, 1.08 um inside the west edge, and
# leaves out layers that a floorplan does not use yet. The obstruction is therefore redrawn as the
# whole outline on M1 to M6, so that the top never routes inside the partition below M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/wmu_bank.lef.raw
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

  set raw [open $out/wmu_bank.lef.raw]
  set lef [open $out/wmu_bank.lef w]
  set in_obstruction 0
  while {[gets $raw line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
      puts $lef "  OBS"
      foreach layer {M1 M2 M3 M4 M5 M6} {
        puts $lef "    LAYER $layer ;"
        puts $lef "      RECT $outline ;"
      }
      puts $lef "  END"
      continue
    }
    if {$in_obstruction} {
      if {[string trim $line] eq "END"} { set in_obstruction 0 }
      continue
    }
    puts $lef $line
  }
  close $raw
  close $lef
  file delete $out/wmu_bank.lef.raw
}

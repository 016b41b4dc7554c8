# Picture of the top with its units, or the instances that PATTERNS names, in colour
read_db $::env(ODB)

# One highlight group per unit, in data-flow order
set patterns {u_link_rx0.* u_link_rx1.* u_dispatch.* g_port* u_snp_rx.* u_wb_tx.* u_rsp_tx.*}
if {[info exists ::env(PATTERNS)]} { set patterns $::env(PATTERNS) }
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  # HIDE_CELLS leaves only the highlighted cells, such as the clock buffers, on the picture
  if {[info exists ::env(HIDE_CELLS)]} { gui::set_display_controls "Instances/StdCells/*" visible false }
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach pattern $::patterns {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  # CONGESTION shows the placement's estimated routing demand (RUDY) instead of the units, and
  # ROUTING the global route's own congestion
  if {[info exists ::env(CONGESTION)]} {
    gui::clear_highlights -1
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  }
  if {[info exists ::env(ROUTING)]} {
    gui::clear_highlights -1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
  save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] $::env(OUT)
} false

# Picture of the placed top with its units in colour
read_db $::env(ODB)

# One highlight group per unit, in data-flow order
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach pattern {u_link_rx0.* u_link_rx1.* u_dispatch.* g_port* u_snp_rx.* u_wb_tx.* u_rsp_tx.*} {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  save_image -resolution 0.25 $::env(OUT)
} false

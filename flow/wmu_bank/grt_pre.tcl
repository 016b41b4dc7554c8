# Repair margins for the global route stage only
# From global to detailed route, run 011 lost 37 ps of setup (-12.7 to -50.1 ps), its slew rose
# past the 320 ps limit on 60 pins, and hold at FF fell 2.4 ps below zero on scan inputs.
set ::env(SETUP_SLACK_MARGIN) 40
set ::env(HOLD_SLACK_MARGIN) 5
set ::env(SLEW_MARGIN) 20

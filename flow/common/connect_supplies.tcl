# Cells added by placement and repair get their supply pins, by the rules that pdn.tcl stored in the database
global_connect

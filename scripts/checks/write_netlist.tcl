# Verilog netlist of a database without its well taps, fillers and decaps, which have no model
read_db $::env(ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

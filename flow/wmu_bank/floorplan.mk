# Outline
# Core 125.388 x 130.68 um = 16,386 um2, sized so that the final database reads 53% (derivation in
# the run 005 record). It sits 1.08 um inside the die, so that the grid's straps stop short of the pins.
export DIE_AREA = 0 0 127.548 132.84
export CORE_AREA = 1.08 1.08 126.468 131.76

# Pins come from the footprint hook, so ORFS's pin placer leaves them where pins.tcl put them.
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl

# Macros, their row keep-out and the fill register block
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Power grid and scan flops
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

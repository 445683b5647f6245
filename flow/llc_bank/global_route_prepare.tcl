source $::env(BANK_FLOW_DIR)/spare_cells.tcl
source $::env(BANK_FLOW_DIR)/global_route_layers.tcl

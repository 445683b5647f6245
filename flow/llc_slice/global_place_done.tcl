source $::env(PROJECT_ROOT)/scripts/place_slice_port_buffers.tcl
source $::env(PROJECT_ROOT)/scripts/scan_slice_stitch.tcl

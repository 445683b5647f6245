set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/scan.tcl
source $flow/pins.tcl

# CHAINS
# One chain for each scan_in port, of at most 300 flops, both ends at the far
# (north) edge. A trial run may lift the length with LLC_SCAN_MAX_LENGTH to
# get past this step, and check_floorplan.py still holds every chain to 300.
set chains [llength [llc_ports scan_in]]
set longest 300
if {[info exists ::env(LLC_SCAN_MAX_LENGTH)]} {
  set longest $::env(LLC_SCAN_MAX_LENGTH)
}
set order [llc_scan_order $chains $longest north]

# FAR EDGE PINS
# Each chain's ports lie in its own stripe of the edge, input to the west.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set names {}
for {set chain 0} {$chain < [llength $order]} {incr chain} {
  lappend names scan_in\[$chain\] scan_out\[$chain\]
}
llc_place_edge_pins $names north 1.08 [expr {$die_width - 1.08}]

llc_scan_stitch $order

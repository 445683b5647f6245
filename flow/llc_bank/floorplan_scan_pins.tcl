set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/scan.tcl
source $flow/pins.tcl

# SCAN FLOPS
llc_scan_swap

# SPINE EDGE PINS
# South edge, west to east: request bus, controls with the clock at the
# centre, response, memory side. Scan ports are placed with the chains.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set centre [expr {$die_width / 2}]
set low 1.08
set high [expr {$die_width - 1.08}]

set request [llc_ports req_]

# The request channel's single-bit pins end its run next to the controls,
# toward the east end, which faces the hub in every bank copy. The credits
# then reach the hub's bus decision over the least wire.
set request_singles [llc_ports req_credit req_fill_credit req_valid]
set request [concat [lsearch -all -inline -not -regexp $request {^req_(credit|fill_credit|valid)$}] \
  $request_singles]
set response [llc_ports rsp_]
set memory [llc_ports mem_]
set control [llc_ports cfg_ rst_n test_mode scan_en]
foreach name [llc_ports ""] {
  if {$name ni [concat $request $response $memory $control clk [llc_ports scan_in scan_out]]} {
    error "port $name has no place on the floorplan"
  }
}

set control_half [expr {[llength $control] / 2}]
set control_span [expr {0.48 * $control_half}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary
llc_place_edge_pins [lrange $control 0 [expr {$control_half - 1}]] south \
  [expr {$centre - 0.5 - $control_span}] [expr {$centre - 0.5}]
llc_place_edge_pins [lrange $control $control_half end] south \
  [expr {$centre + 0.5}] [expr {$centre + 0.5 + $control_span}]

llc_place_edge_pins $request south $low [expr {$centre - 2.0 - $control_span}]
set east_low [expr {$centre + 2.0 + $control_span}]
set split [expr {$east_low + ($high - $east_low) * [llength $response] / \
  double([llength $response] + [llength $memory])}]
llc_place_edge_pins $response south $east_low [expr {$split - 0.5}]
llc_place_edge_pins $memory south [expr {$split + 0.5}] $high

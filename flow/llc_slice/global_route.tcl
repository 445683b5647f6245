source $::env(SCRIPTS_DIR)/load.tcl

# A route-only restart reads the database that the repair below wrote in an
# earlier run of this stage.
if {$::env(LLC_GRT_REPAIR)} {
  load_design 4_cts.odb 4_cts.sdc
} else {
  load_design 5_1_grt_repaired.odb 5_1_grt_repaired.sdc
}

# GLOBAL ROUTE
# The spine's routes overflow, and the flow's own stage stops at the
# reroute after its repair whenever any overflow is left. The slice's
# global route therefore runs here, keeps what is left for detailed
# routing, and the flow goes on from its database.
source $::env(PROJECT_ROOT)/flow/llc_slice/global_route_prepare.tcl
source $::env(FASTROUTE_TCL)

# ROUTING CAPACITY
# As in the bank, M2 and M3 keep 15% for reaching the cells' pins and M4 to
# M6 5%. The platform's 25% left 6,271 overflows in the hub, nearly all on
# the horizontal layers, and this setting 52. M7 keeps all of its tracks,
# because the edge pins' crossings over the banks stand on every third M7
# track, which is all that the router counts there: with 5% taken, the
# crossings overflowed by one in most columns above the hub (15,428 in two
# iterations, against 2,310 with none taken).
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M6 0.05
set_global_routing_layer_adjustment M7 0.0

# REPAIR BEFORE ROUTING
# The tree stage's hold repair put BUFx2 buffers at the request ports, and
# some of them came to drive the long wire across a bank to the hub (65 fF,
# 500 ps of slew, -460.8 ps at SS with global-route parasitics). Slew,
# capacitance, setup (bounded as in the tree stage) and hold are repaired
# here on placement parasitics, with the clock wires on M5 as in the tree
# stage, before the global route. On global-route parasitics the repairs
# reroute the changed nets at every move (a FastRoute run from
# ensureWireParasitic, read in a stack of the stalled session): repair_design
# had not left its first iteration after 25 and 35 minutes in two runs, and
# repair_timing -setup not after 6 minutes in a third.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {$::env(LLC_GRT_REPAIR)} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  # Routed, the output buffers' inputs in the edge strips reached 916 ps of
  # slew on single wires from the hub, which placement parasitics judged
  # short. A bound on wire length splits them whatever the estimate, as it
  # did in the routed top's ECO (1,359 slew pins to 36).
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 200
  if {$::env(LLC_SETUP_REPAIR_ARGS) ne "none"} {
    repair_timing -setup {*}$::env(LLC_SETUP_REPAIR_ARGS)
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  check_placement
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repaired.sdc
}

# BANK EDGE STRIPS
# The parts of the banks' outlines that their abstract leaves free on M1 to
# M6 are obstructed for the global and the detailed route
# (flow/llc_slice/bank_edge_strips.tcl).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(PROJECT_ROOT)/flow/llc_slice/bank_edge_strips.tcl

# ROUTES OVER THE BANKS
# The global router takes the top routing layer above a block that fills
# the layer below as unreachable, since no via can leave it, and so gives
# M7 no tracks over the banks. A straight M7 route needs no via there. With
# M8 in the router's range but obstructed over the whole die, M7 keeps its
# tracks over the banks, and no guide may land on M8.
set die [$block getDieArea]
set m8_cover [odb::dbObstruction_create $block [$tech findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-M8

# CHANNELS OVER THE BANK ROWS
# The edge pins' nets crossed the bank rows on M3 and M5 in the 10 um
# channels between the columns (net87465 of the routed top: 199 um of M3 in
# the channel, 826 ps), because the router's 2D capacity there is the sum of
# M3, M5 and M7 and over a bank only M7's. The channels keep a tenth of M2
# to M6 for their own cells, so that the crossings take M7 over the banks,
# as the floorplan plans them. With the resistance-aware assignment below,
# this took the pins over the slew limit at global route from 457 to 196.
set dbu [$block getDbUnitsPerMicron]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels 0
foreach left $bank_boxes {
  set right ""
  foreach other $bank_boxes {
    if {[lindex $other 1] == [lindex $left 1] && [lindex $other 0] > [lindex $left 2]
        && ($right eq "" || [lindex $other 0] < [lindex $right 0])} {
      set right $other
    }
  }
  if {$right eq ""} {
    continue
  }
  set region [list [expr {[lindex $left 2] / double($dbu)}] [expr {[lindex $left 1] / double($dbu)}] \
    [expr {[lindex $right 0] / double($dbu)}] [expr {[lindex $left 3] / double($dbu)}]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.9
  }
  incr channels
}
if {$channels != 6} {
  error "expected 6 channels between the bank columns, found $channels"
}

# Layer assignment weighs the resistance of the timing-critical nets, so that
# the long crossings take the upper layers. It took the worst setup slack at
# global route from -364.9 to -84.4 ps, and the route from 12 to 60 minutes.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -allow_congestion -verbose -resistance_aware

set guides 0
set m8_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getName] eq "M8"} {
      incr m8_guides
    }
  }
}
puts "global-route guides: $guides, on M8: $m8_guides"
if {$guides == 0} {
  error "no global-route guides in the database"
}
if {$m8_guides > 0} {
  error "$m8_guides global-route guides on M8"
}
odb::dbObstruction_destroy $m8_cover
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FULL REROUTE
# Detailed routing that kept the untouched wires stopped twice on DRT-1231
# (a pin without access point) on flops that the ECO had not touched, once
# in its first iteration and once in its second, after 40 to 70 minutes.
# The router computes access points only for the pins of nets that it
# draws, and its later iterations rip up old nets near a violation. Every
# signal wire is therefore destroyed and the whole bank is routed again
# from a new global route, as in the flow's own routing of the bank.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "signal wires destroyed $destroyed"

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(BANK_FLOW_DIR)/global_route_layers.tcl
global_route -congestion_iterations 10 -verbose

# ROUTING
detailed_route \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

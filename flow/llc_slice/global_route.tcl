source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE
# The spine's routes overflow, and the flow's own stage stops at the
# reroute after its repair whenever any overflow is left. The slice's
# global route therefore runs here, keeps what is left for detailed
# routing, and the flow goes on from its database.
source $::env(PROJECT_ROOT)/flow/llc_slice/global_route_prepare.tcl
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

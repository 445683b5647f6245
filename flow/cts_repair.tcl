# Electrical and timing repair after the clock tree, at both levels, in a
# session of its own. The tree stage's hooks edit the database directly
# (the scan regroup removes buffers that lost their loads), and a
# repair_design in that same session crashed (signal 11 in
# RepairDesign::repairDriver, on a pin of a removed buffer). A session that
# reads the tree stage's database starts from a clean timing graph.
# Writes 4_2_cts_repair.odb and .sdc, which the project's make target copies
# to 4_cts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers,
# which the flow's SDC finds once the tree is built.
set ::clock_tree_built 1
source $::env(LLC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "mean register clock arrival %.1f ps" [mean_clock_arrival clk slow]]
report_tns
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
# Placement's repair is the last one before routing (the repair after global
# routing is skipped), and the tree stage moves cells. The routed bank of the
# second pass had 263 pins over the 320 ps slew limit, the clock gates' test
# enable worst. Slew and capacitance are repaired again here with 20% margin
# for the routed wires.
repair_design -slew_margin 20 -cap_margin 20

# TIMING REPAIR
# Setup repair gets a bounded effort, because at full effort on the bank's
# trial B it held the worst slack (request inputs) near -218 ps for over 500
# iterations. Each level sets its own bounds.
if {$::env(LLC_SETUP_REPAIR_ARGS) ne "none"} {
  repair_timing_helper -setup {*}$::env(LLC_SETUP_REPAIR_ARGS)
}
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# SLVT SHARE
# Taps, macros and the banks are left out of the count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells $share]
if {$share > $::env(LLC_SLVT_PERCENT)} {
  error [format "SLVT share %.1f%% exceeds %s%%" $share $::env(LLC_SLVT_PERCENT)]
}

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_cts_repair.sdc

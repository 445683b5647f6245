set block [ord::get_db_block]

# SCAN CHAINS BY LEAF
source $::env(PROJECT_ROOT)/flow/scan.tcl
llc_scan_regroup llc_deal_side_bands $::env(SLICE_SYNC_PATTERN)

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, which
# exists only now. SDC_FILE is unset in this stage, so the flow's SDC comes
# in under a name of its own.
set ::clock_tree_built 1
source $::env(LLC_FLOW_SDC)
estimate_parasitics -placement

puts [format "mean register clock arrival %.1f ps" [mean_clock_arrival clk slow]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "%s/clk %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
if {$::env(CTS_SNAPSHOTS)} {
  save_progress 4_1_tree
}

# ELECTRICAL REPAIR
# Placement's repair is the last one before routing (the repair after global
# routing is skipped), and the tree stage adds loads to the scan enable
# (clock gate copies) and moves cells. The routed bank of the second pass
# had 263 pins over the 320 ps slew limit, the clock gates' test enable
# worst. Slew and capacitance are repaired again here with 20% margin for
# the routed wires.
repair_design -slew_margin 20 -cap_margin 20

# TIMING REPAIR
repair_timing_helper -setup -repair_tns 10 -max_iterations 1000
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

# SLVT SHARE
# Taps and the banks are left out of the count.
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
  save_progress 4_1_error
  error [format "SLVT share %.1f%% exceeds %s%%" $share $::env(LLC_SLVT_PERCENT)]
}

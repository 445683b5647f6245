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

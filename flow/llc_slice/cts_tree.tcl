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

set hub_mean [mean_clock_arrival clk slow]
puts [format "mean register clock arrival %.1f ps" $hub_mean]

# BANK CLOCK TRUNK
# The banks' pins hang on the clock mux's output through a trunk of their
# own along the spine: a buffer at the mux, two repeaters into each half, a
# buffer at each column and one in front of each pin, so that every pin sees
# the same wire length.
set trunk_cell [lindex $::env(CTS_BUF_LIST) 0]
set stage_delay 25.0 ;# BUFx12 into BUFx12 at SS, in ps
set root [$block findNet [lindex $::llc_bank_clock_pins 0 1]]
set mux [[$root getFirstOutput] getInst]
set mux_box [$mux getBBox]
set mux_x [ord::dbu_to_microns [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]]
set spine_y [ord::dbu_to_microns [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]]

proc llc_trunk_stage {pins x y} {
  insert_buffer -buffer_cell $::llc_trunk_cell -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_bank -net_name clknet_bank
}
set ::llc_trunk_cell $trunk_cell

set hub_roots [lmap iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set west {}
set east {}
foreach entry $::llc_bank_clock_pins {
  set iterm [lindex $entry 0]
  set pin [get_pins [[$iterm getInst] getName]/clk]
  connect_pin [get_nets [$root getName]] $pin
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set item [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[lindex $item 1] < $mux_x} {
    lappend west $item
  } else {
    lappend east $item
  }
}
set bank_pins [concat $west $east]
estimate_parasitics -placement
set all_pins [lmap item $bank_pins {lindex $item 0}]

llc_trunk_stage $all_pins $mux_x $spine_y
set trunk_root [lmap iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin in $hub_roots} continue
  set pin
}]
if {[llength $trunk_root] != 1} {
  error "expected one trunk root on [$root getName], found [llength $trunk_root]"
}

foreach half [list $west $east] {
  set pins [lmap item $half {lindex $item 0}]
  set half_x [expr {[tcl::mathop::+ {*}[lmap item $half {lindex $item 1}]] / [llength $half]}]
  llc_trunk_stage $pins [expr {($mux_x + $half_x) / 2}] $spine_y
  llc_trunk_stage $pins $half_x $spine_y
  set columns [dict create]
  foreach item $half {
    dict lappend columns [expr {round([lindex $item 1])}] [lindex $item 0]
  }
  dict for {column_x pins} $columns {
    llc_trunk_stage $pins $column_x $spine_y
  }
}
foreach item $bank_pins {
  lassign $item pin x y
  llc_trunk_stage $pin $x [expr {$y < $spine_y ? $y + 5.0 : $y - 5.0}]
}

# PIN BALANCE
# Every pin is brought to the latest one by buffers in front of it.
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap pin $all_pins {get_property $pin arrival_max_rise}]]
foreach item $bank_pins {
  lassign $item pin x y
  set stages [expr {round(($latest - [get_property $pin arrival_max_rise]) / $stage_delay)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    llc_trunk_stage $pin $x [expr {$y < $spine_y ? $y + 5.0 : $y - 5.0}]
  }
}

# SKEW BETWEEN HUB AND BANKS
# The hub's registers are moved against the banks' so that the worst path
# into a bank and the worst path out of one keep equal slack. A later bank
# clock takes a chain in front of the trunk, a later hub a chain in front of
# the hub's tree, both at the mux. The shift is held to 350 ps either way.
set bank_cells [get_cells -of_objects $all_pins]
set bank_inputs [get_pins -of_objects $bank_cells -filter "direction == input"]
set bank_outputs [get_pins -of_objects $bank_cells -filter "direction == output"]
set bank_inputs [lsearch -all -inline -not -regexp [lmap pin $bank_inputs {get_full_name $pin}] {/(clk|scan_.*|test_mode)$}]
set bank_outputs [lsearch -all -inline -not -regexp [lmap pin $bank_outputs {get_full_name $pin}] {/scan_.*$}]

proc llc_worst_setup {args} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set into_banks [llc_worst_setup -to [get_pins $bank_inputs]]
  set out_of_banks [llc_worst_setup -through [get_pins $bank_outputs]]
  set shift [expr {max(-350.0, min(350.0, ($out_of_banks - $into_banks) / 2.0))}]
  puts [format "round %d: into the banks %.1f ps, out of the banks %.1f ps, bank clock to move %+.1f ps" \
    $round $into_banks $out_of_banks $shift]
  set stages [expr {round(abs($shift) / $stage_delay)}]
  if {$stages == 0} break
  if {$shift > 0} {
    set loads $trunk_root
  } else {
    set loads $hub_roots
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    llc_trunk_stage $loads $mux_x $spine_y
  }
  estimate_parasitics -placement
}

source $::env(PROJECT_ROOT)/flow/llc_slice/cts_remote.tcl

set hub_mean [mean_clock_arrival clk slow]
puts [format "mean register clock arrival %.1f ps" $hub_mean]
foreach pin $all_pins {
  puts [format "%s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
if {$::env(CTS_SNAPSHOTS)} {
  save_progress 4_1_tree
}

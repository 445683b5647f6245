set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# REGISTER TREE LEAVES
# A leaf buffer clocks flops or clock gates and is reached from the clock
# port through tree buffers alone, never through a gate.
proc llc_on_free_tree {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set sinks 0
  foreach sink [[$output getNet] getITerms] {
    if {[string match {SDFH*} [[[$sink getInst] getMaster] getName]] ||
        [string match {ICG*} [[[$sink getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && [llc_on_free_tree [$output getNet] $root]} {
    lappend leaves [list [$output getNet] {*}[lrange [$output getAvgXY] 1 2]]
  }
}
if {![llength $leaves]} {
  error "no leaf of the free-running tree found for the SRAM clock pins"
}

# SCAN CHAINS BY LEAF
source [file dirname $::env(BANK_FLOW_DIR)]/scan.tcl
llc_scan_regroup {llc_deal_stripes north}

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, which
# exists only now. SDC_FILE is unset in this stage, so the flow's SDC comes
# in under a name of its own.
set ::clock_tree_built 1
source $::env(LLC_FLOW_SDC)
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]

# SRAM CLOCK PINS
# The SRAMs must see the free-running clock, and the only leaves of it near
# the data row feed clock gates, about one gated subtree ahead of the flops.
# Each pin therefore hangs on the nearest free leaf through a chain of its
# own, one buffer first and then as many more as bring it to the mean
# register arrival at the slow corner.
set sram_buffer [lindex $::env(CTS_BUF_LIST) 0]
set stage_delay 25.0 ;# BUFx12 into BUFx12 at SS, in ps
set sram_pins {}
foreach iterm $::llc_macro_clock_pins {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  connect_pin [get_nets [$best getName]] $pin
  lappend sram_pins [list $pin [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
}

estimate_parasitics -placement
foreach entry $sram_pins {
  lassign $entry pin location
  insert_buffer -buffer_cell $sram_buffer -load_pins $pin -location $location \
    -buffer_name clkbuf_sram -net_name clknet_sram
}

estimate_parasitics -placement
foreach entry $sram_pins {
  lassign $entry pin location
  set stages [expr {round(($target - [get_property $pin arrival_max_rise]) / $stage_delay)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $sram_buffer -load_pins $pin -location $location \
      -buffer_name clkbuf_sram -net_name clknet_sram
  }
}

estimate_parasitics -placement
puts [format "mean register clock arrival %.1f ps" $target]
foreach entry $sram_pins {
  set pin [lindex $entry 0]
  puts [format "%s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
if {$::env(CTS_SNAPSHOTS)} {
  save_progress 4_1_tree
}

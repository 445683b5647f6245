# REMOTE REGISTERS
# A register far from the rest of its leaf, such as a bank's reset register
# beside an outer bank's pin, hangs on a long leaf wire that the tree builder
# splits after balancing, so its clock came 130 ps after the mean (261 ps
# with the tree stage's repair, -185 ps of hold at its scan input). Each
# group of such registers gets a branch of its own from the deepest light
# tree buffer far enough ahead of the mean for a repeater every 100 um
# (42 ps each), and delay stages beside the registers up to the mean.
set remote_limit $::env(LLC_REMOTE_CLOCK_PS)
set trunk_cell [lindex $::env(CTS_BUF_LIST) 0]
estimate_parasitics -placement
set hub_mean [mean_clock_arrival clk slow]

proc llc_clock_ps {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

set remote {}
dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
  if {[sta::time_sta_ui [dict get $corners slow]] > $hub_mean + $remote_limit} {
    lappend remote $pin
  }
}

proc llc_pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set groups {}
foreach pin $remote {
  lassign [llc_pin_xy $pin] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y pins
    if {abs($group_x - $x) + abs($group_y - $y) < 30.0} {
      lset groups $index 2 [concat $pins [list $pin]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $pin]]
  }
}
puts "remote registers [llength $remote] in [llength $groups] groups"

foreach group $groups {
  lassign $group group_x group_y pins
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  set tap ""
  while {$tap eq ""} {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set output [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    if {$output eq ""} break
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    set box [$inst getBBox]
    set distance [expr {abs($group_x - [ord::dbu_to_microns [$box xMin]]) + abs($group_y - [ord::dbu_to_microns [$box yMin]])}]
    set lead [expr {42.0 * max(1, int(ceil($distance / 100.0))) + 15.0}]
    if {[llc_clock_ps $output] <= $hub_mean - $lead && $loads <= 4} {
      set tap [$iterm getNet]
      set tap_inst $inst
      break
    }
    set iterm [$inst findITerm A]
  }
  if {$tap eq ""} {
    puts [format "remote group at %.1f %.1f um: no tap, left as built" $group_x $group_y]
    continue
  }

  set old_nets {}
  foreach pin $pins {
    set old_net [[sta::sta_to_db_pin $pin] getNet]
    lappend old_nets $old_net
    disconnect_pin [get_nets [$old_net getName]] $pin
    connect_pin [get_nets [$tap getName]] $pin
  }
  estimate_parasitics -placement

  set box [$tap_inst getBBox]
  set tap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set tap_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [expr {abs($group_x - $tap_x) + abs($group_y - $tap_y)}]
  set repeaters [expr {max(1, int(ceil($distance / 100.0)))}]
  for {set stage 1} {$stage <= $repeaters} {incr stage} {
    set fraction [expr {double($stage) / $repeaters}]
    insert_buffer -buffer_cell $trunk_cell -load_pins $pins \
      -location [list [expr {$tap_x + ($group_x - $tap_x) * $fraction}] [expr {$tap_y + ($group_y - $tap_y) * $fraction}]] \
      -buffer_name clkbuf_remote -net_name clknet_remote
  }
  estimate_parasitics -placement
  for {set stage 0} {$stage < 12} {incr stage} {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {llc_clock_ps $pin}]]
    if {$latest >= $hub_mean - 15.0} break
    insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $group_x [expr {$group_y + 2.0}]] \
      -buffer_name clkbuf_remote -net_name clknet_remote
    estimate_parasitics -placement
  }

  # Buffers left without loads on the old leaf wires go.
  foreach net $old_nets {
    while {[llength [$net getITerms]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set input [[$inst findITerm A] getNet]
      set net_name [$net getName]
      delete_instance [get_cells [$inst getName]]
      delete_net [get_nets $net_name]
      set net $input
    }
  }
  estimate_parasitics -placement
  foreach pin $pins {
    puts [format "remote %s %.1f ps (mean %.1f ps), %d repeaters from %s" [get_full_name $pin] \
      [llc_clock_ps $pin] $hub_mean $repeaters [$tap_inst getName]]
  }
}

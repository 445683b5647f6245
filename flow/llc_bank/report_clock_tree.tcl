set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(LLC_ODB)

# ONE CORNER
set process [dict get {slow SS fast FF} $::env(LLC_CORNER)]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_2*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc constraints/llc_bank_$::env(LLC_MODE).sdc
estimate_parasitics -placement

# CLOCK TREE
set clock [lindex [all_clocks] 0]
puts [format "mean register clock arrival %.1f ps" [mean_clock_arrival $clock]]
report_clock_latency -clock $clock
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}
puts [format "register clock arrival %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]
report_clock_skew -setup
report_clock_skew -hold
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    puts [format "%-50s %8.1f %8.1f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# CELLS
set counts [dict create cells 0 slvt 0 tree 0 sram_tree 0 dummy_loads 0 hold 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
  if {[regexp {(^|/)clkbuf_sram} $name]} {
    dict incr counts sram_tree
  } elseif {[regexp {(^|/)(clkbuf|delaybuf)_} $name]} {
    dict incr counts tree
  } elseif {[regexp {(^|/)clkload} $name]} {
    dict incr counts dummy_loads
  } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
    dict incr counts hold
  }
}
puts "cells $counts"
report_design_area
puts [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# TIMING
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "setup violations [sta::endpoint_violation_count max]"
puts "hold violations [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators

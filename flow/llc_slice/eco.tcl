# ECO ON THE ROUTED TOP
# Reads the base variant's routed top with its extracted parasitics,
# repairs slew, capacitance, setup, hold and clock-pin slew on them, places
# only the new and resized cells, and writes 6_0_eco with the stale wires
# taken off and the new nets globally routed. Detailed routing follows in
# a session of its own (flow/llc_slice/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Every net has its extracted parasitics from the flow's SPEF, which is the
# same extraction as sign-off's. A net that a repair changes has none after
# that (EST-0027), so the figures after repair are estimates that the
# routed database must confirm. A placement estimate under the extracted
# parasitics stops insert_buffer (EST-0104, inconsistent parasitics state).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}

proc report_corners {} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      puts -nonewline "$corner $side "
      flush stdout
      report_checks -scenes $corner -path_delay $side -format slack_only
    }
  }
  report_tns
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
}
report_corners

# The slew limit's violators, for the record.
report_check_types -max_slew -violators

# BASELINE
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  dict set old_nets [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
}

# GLOBAL ROUTE, INCREMENTAL
# As in the slice's global route stage: the same capacity adjustments, and
# an obstructed M8 in the router's range, so that M7 keeps its tracks over
# the banks (flow/llc_slice/global_route.tcl).
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.05
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m8_cover [odb::dbObstruction_create $block [$tech findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
# LLC_ECO_GLOBAL_ROUTE chooses how the changed nets are routed globally:
# incremental (the router's own ECO mode, from the start of the repairs)
# or full (a new global route of every net once the cells are placed; the
# detailed router keeps the wires that are left).
set incremental [expr {$::env(LLC_ECO_GLOBAL_ROUTE) eq "incremental"}]
if {$incremental} {
  global_route -start_incremental
}

# CLOCK PIN SLEW
# Sign-off limits the clock slew at typical to 60 ps. A flop whose clock pin
# is over 55 ps there gets a buffer of its own beside it, so that its long
# leaf wire ends at a buffer input.
array set scene_keys {-scenes typical}
set typical [sta::parse_scenes_or_all scene_keys]
set far_pins {}
foreach pin [all_registers -clock_pins] {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 2])}]
    }
  }
  if {$slew > 55.0} {
    lappend far_pins $pin
    puts [format "clock pin %s %.1f ps at typical" [get_full_name $pin] $slew]
  }
}
set index 0
foreach pin $far_pins {
  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$flop getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
  incr index
}

# ELECTRICAL REPAIR
# The long routes between the edge buffers and the hub cross a bank, and
# were judged on placement parasitics before routing. Here they are judged
# on their extracted parasitics; a wire over 200 um also gets a repeater.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 200
report_corners

# TIMING REPAIR
repair_timing -setup -repair_tns 20 -max_iterations $::env(LLC_ECO_SETUP_MOVES) -verbose
report_corners

# Hold repair is capped at 2% of the cells, where it stops with an error
# (RSZ-0060) that is caught. Each endpoint still under the margin then gets
# a buffer in front of its pin, up to three rounds.
set hold_margin 5
catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose}
set index 0
for {set round 0} {$round < 3} {incr round} {
  set short_pins {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend short_pins [$end pin]
  }
  puts "hold round $round: [llength $short_pins] endpoints under $hold_margin ps"
  if {[llength $short_pins] == 0} break
  foreach pin $short_pins {
    set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$cell getMaster] isBlock]} continue
    lassign [$cell getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
    incr index
  }
}
report_corners

# PLACEMENT
# Only new and resized cells are legalized. Every other cell is locked, so
# that its routing stays as it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]
      && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# STALE WIRES
# A net loses its wire when its pins changed or one of its cells moved or
# was resized, and the router draws it again. The router stopped on the D
# pin of an untouched flop in the bank's ECO (DRT-1231, no access point),
# so every net of a cell within 1 um of a changed cell, in its row or the
# rows next to it, is drawn again too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]
      || [dict get $old_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
puts "cells added, resized or moved [llength $changed]"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [$block getDbUnitsPerMicron]
set rows [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  for {set next [expr {$row - 1}]} {$next <= $row + 1} {incr next} {
    dict lappend rows $next [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
}
set near [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {![dict exists $rows $row]} continue
  foreach span [dict get $rows $row] {
    lassign $span low high
    if {[$box xMax] >= $low && [$box xMin] <= $high} {
      dict set near [$inst getName] 1
      break
    }
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terms [lsort [lmap term [$net getITerms] {$term getName}]]
  set stale [expr {![dict exists $old_nets [$net getName]] || [dict get $old_nets [$net getName]] ne $terms}]
  foreach term [$net getITerms] {
    if {[dict exists $near [[$term getInst] getName]]} {
      set stale 1
    }
  }
  if {$stale && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets rerouted $rerouted"

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
if {$incremental} {
  global_route -end_incremental -verbose
} else {
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt \
    -congestion_iterations 10 -allow_congestion -verbose
}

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
if {$m8_guides > 0} {
  error "$m8_guides global-route guides on M8"
}
odb::dbObstruction_destroy $m8_cover
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc

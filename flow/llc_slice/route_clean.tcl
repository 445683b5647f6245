# ROUTING VIOLATIONS LEFT BY DETAILED ROUTING
# The router's database (5_2_route_drt.odb) and its violation report
# (5_route_drc.rpt) come in. Where the report lists violations, the wires
# of every signal net that it names are destroyed and the router draws
# those nets anew from their global-route guides, with the flow's own
# detailed-route settings, up to three rounds. The database is written as
# 5_2_route.odb only when the rounds leave fewer violations than the router
# did; with none listed, this stage changes nothing.
#
# A round that stops on a pin without an access point (DRT-1231) ends the
# session; the next attempt (flow/llc_slice/Makefile) reads the pins from
# LLC_ROUTE_ACCESS_PINS and destroys the wires of every net of their cells
# as well.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc violation_nets {report} {
  if {![file exists $report]} {
    error "no routing violation report $report"
  }
  set names {}
  set count 0
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $file
  return [list $count [lsort -unique $names]]
}

# A short of a signal net with a supply pin or a block's obstruction gets a
# routing obstruction on its layer over the marker's box, 0.2 um wider on
# every side, for the rounds, since a reroute from the same guides can draw
# the same short again. The obstructions are removed once the rounds end.
proc supply_short_boxes {report} {
  set boxes {}
  set file [open $report r]
  set type ""
  set srcs ""
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:\s*(\S+)} $line -> type]} {
      set srcs ""
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq "Short" && ([string match "*inst:*" $srcs] || [regexp {net:(VDD|VSS)\M} $srcs])} {
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  close $file
  return [lsort -unique $boxes]
}

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 0
  }
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# The report keeps the database's escaped brackets in a net's name.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "a routing violation names net $name, which is not in the database"
  }
  return $net
}

lassign [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt] count names
set first_count $count
puts "routing violations after detailed routing: $count"
if {$count == 0} {
  puts "routing violations left: 0"
  exit 0
}

# Pins without an access point in an earlier attempt.
set access_destroyed 0
set pins_file $::env(LLC_ROUTE_ACCESS_PINS)
if {[file exists $pins_file]} {
  set file [open $pins_file r]
  while {[gets $file pin] >= 0} {
    if {$pin eq ""} continue
    set pin [string map {\\ ""} $pin]
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "pin $pin names no cell of the database"
    }
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        incr access_destroyed [destroy_wire [$term getNet]]
      }
    }
  }
  close $file
  puts "wires destroyed at pins without access: $access_destroyed"
}

# The flow's detailed-route settings (its detail_route step), with a report
# of this stage's own.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set report $::env(REPORTS_DIR)/5_2_route_clean_drc.rpt

set keepouts {}
set tech [ord::get_db_tech]
foreach box [supply_short_boxes $::env(REPORTS_DIR)/5_route_drc.rpt] {
  lassign $box layer x0 y0 x1 y1
  set um [$block getDbUnitsPerMicron]
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round(($x0 - 0.2) * $um)}] [expr {round(($y0 - 0.2) * $um)}] \
    [expr {round(($x1 + 0.2) * $um)}] [expr {round(($y1 + 0.2) * $um)}]]
  puts "keep-out on $layer around ($x0, $y0) - ($x1, $y1)"
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 3 && $count > 0} {incr round} {
  set destroyed 0
  foreach name $names {
    incr destroyed [destroy_wire [find_net $block $name]]
  }
  puts "round $round: $count violations, signal nets destroyed $destroyed"
  if {$destroyed == 0 && ($round > 0 || $access_destroyed == 0)} {
    puts "round $round: the violations name no routed signal net"
    break
  }
  detailed_route -output_drc $report {*}$arguments -verbose 1
  lassign [violation_nets $report] count names
  puts "round $round: routing violations $count"
}

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

if {![design_is_routed]} {
  error "Design has unrouted nets after routing its violations again."
}
if {$count < $first_count} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  puts "the router's database stands, with its $first_count violations"
  set count $first_count
}
puts "routing violations left: $count"

# Routing violations left by the ECO's detailed routing are routed again:
# the wires of every signal net that a violation names are destroyed, and
# the router draws those nets anew, up to three rounds. The full reroute of
# the bank left five violations (shorts and spacing) at the pins of one tag
# macro. Reads and writes 6_1_fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

proc violation_nets {report} {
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

set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
if {![file exists $report]} {
  error "no routing violation report $report"
}
lassign [violation_nets $report] count names
puts "routing violations $count"
set changed 0
for {set round 0} {$round < 3 && $count > 0} {incr round} {
  if {!$changed} {
    remove_fillers
    set changed 1
  }
  set destroyed 0
  foreach name $names {
    # The report keeps the database's escaped brackets in a net's name.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "violation names net $name, which is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "round $round: wires destroyed $destroyed"
  if {$destroyed == 0} {
    error "routing violations on supply nets only"
  }
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  lassign [violation_nets $report] count names
  puts "round $round: routing violations $count"
}
if {$count > 0} {
  puts "routing violations left: $count"
}

if {$changed} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Detailed routing of the top's ECO, in a session of its own, so that a
# stop in the router can be taken up again from 6_0_eco. The router keeps
# the wires that the ECO left and draws the nets without one. When an
# earlier attempt stopped on a pin without an access point (DRT-1231), the
# file LLC_ECO_ACCESS_PINS lists those pins, and every net of their cells
# loses its wire as well, as the flow's notes on ECOs advise.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]

set pins_file $::env(LLC_ECO_ACCESS_PINS)
if {[file exists $pins_file]} {
  set file [open $pins_file r]
  set destroyed 0
  while {[gets $file pin] >= 0} {
    if {$pin eq ""} continue
    set pin [string map {\\ ""} $pin]
    set cut [string last / $pin]
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "pin $pin names no cell of the database"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  close $file
  puts "wires destroyed at pins without access: $destroyed"
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets to route: $unrouted"

set_propagated_clock [all_clocks]
detailed_route \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

set violations 0
set file [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt r]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "routing violations left: $violations"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

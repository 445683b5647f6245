# MACRO SLOTS
# Each slot names a master and a rank. Instances of a master take its slots
# in the order of their names. Slots are on the M4 track grid already, and
# -exact keeps the far row flush with the core's north edge.
source $::env(LLC_FLOORPLAN_TCL)
set block [ord::get_db_block]

set by_master {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend by_master [[$inst getMaster] getName] [$inst getName]
  }
}

foreach slot $::llc_floorplan(slots) {
  lassign $slot master rank x y orientation
  if {![dict exists $by_master $master]} {
    error "no instance of $master for its slot"
  }
  set names [lsort -dictionary [dict get $by_master $master]]
  if {$rank >= [llength $names]} {
    error "slot $rank of $master has no instance"
  }
  place_macro -macro_name [lindex $names $rank] -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] has no slot"
  }
}

# SPARE CELLS
# Gates for a later functional change of the set-state loop, placed around
# the middle of the lookup stage's cells. Their inputs hang on a tie-low
# net, their outputs on nothing, and dont_touch keeps repair off them. It is
# set after global_connect, which skips dont_touch cells. No spare flop is
# added, since a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]

set spare_mix {
  NAND2x1_ASAP7_75t_R 8 NOR2x1_ASAP7_75t_R 8 AND2x2_ASAP7_75t_R 6
  OR2x2_ASAP7_75t_R 6 INVx2_ASAP7_75t_R 6 AO21x1_ASAP7_75t_R 4
  OA21x2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 4
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_lookup/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  error "no lookup cells to place the spares beside"
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_tie_low]
set tie_net [odb::dbNet_create $block spare_low]
[$tie findITerm L] connect $tie_net
$tie setLocation $centre_x $centre_y
$tie setPlacementStatus PLACED
set spares [list $tie]

set index 0
set step [expr {2 * [$block getDbUnitsPerMicron]}]
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare master $master_name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    set inst [odb::dbInst_create $block $master spare_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    set column [expr {$index % 8 - 4}]
    set row [expr {$index / 8 - 3}]
    $inst setLocation [expr {$centre_x + $column * $step}] [expr {$centre_y + $row * $step}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    incr index
  }
}

detailed_placement
check_placement -verbose
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "Placed $index spare cells around ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y])"

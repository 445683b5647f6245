# AREAS FROM THE NETLIST
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    dict incr macros "[$master getName]:$width:$height"
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

# Scan adds the difference between SDFHx1 and DFFHQNx1 to every flop.
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[ord::dbu_to_microns [expr {[$scan getWidth] - [$plain getWidth]}]] * \
  [ord::dbu_to_microns [$plain getHeight]]}]

# OUTLINE AND SLOTS
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set macro_args {}
dict for {macro count} $macros {
  lappend macro_args --macro $macro:$count
}
puts [exec $::env(PYTHON_EXE) $project/scripts/llc_bank_floorplan.py \
  --cell-area $cell_area --flops $flops --scan-area $scan_area \
  --growth $::env(LLC_CELL_GROWTH) {*}$macro_args --out $::env(LLC_FLOORPLAN_TCL)]

source $::env(LLC_FLOORPLAN_TCL)
set ::env(DIE_AREA) $::llc_floorplan(die)
set ::env(CORE_AREA) $::llc_floorplan(core)

# A block 20 x 10 um whose abstract obstructs M1-M6 from x = 1 to 19 um (M6
# also y = 9 to 10 um across), placed R0, MY and MX, for
# flow/llc_slice/bank_edge_strips.tcl. With block_pins_clear.lef it prints
# 36 obstructions; with block_pin_in_strip.lef (pin a at x = 0.5 um) it stops.
# FLOW_HOME=/opt/orfs/flow PROJECT_ROOT=<checkout> BLK_LEF=<lef> openroad -exit run.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(BLK_LEF)
set db [ord::get_db]
set chip [odb::dbChip_create $db [ord::get_db_tech]]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::Rect "0 0 100000 100000"]
set master [$db findMaster blk]
foreach {name orient x y} {u0 R0 10000 10000 u1 MY 50000 10000 u2 MX 10000 50000} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  puts "$name $orient bbox [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]"
}
set tech [ord::get_db_tech]
source $::env(PROJECT_ROOT)/flow/llc_slice/bank_edge_strips.tcl
foreach obs [$block getObstructions] {
  set b [$obs getBBox]
  puts "obs [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}

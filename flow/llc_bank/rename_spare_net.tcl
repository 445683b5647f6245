# The first routed pass named the spare gates' tie net after its tie cell,
# which a netlist cannot hold. The net takes the name that the spare-cell
# hook now gives it, with no change to any shape.
read_db $::env(LLC_ODB)
set net [[ord::get_db_block] findNet spare_tie_low]
if {$net ne "NULL"} {
  $net rename spare_low
  puts "spare tie net renamed to spare_low"
}
write_db $::env(LLC_ODB)

# ROUTING CAPACITY
# The platform holds back 25% of every layer for detailed routing. The far
# row leaves M6 as the only horizontal layer over ten macros. At 25% a trial
# global route of the placed bank overflowed by 2,171 against 212 at 15%.
# After the tree it ended 48 over at 15% and 52 at 12%, and the flow's
# incremental reroute after repair stops on any overflow, so the bank keeps
# back 5%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# CLOCK RULES
# With the double-spacing rule on the tree's root nets, the router takes
# the rules off one net at a time and reroutes everything after each, which
# did not end in 20 minutes here. The clock nets keep default width and
# spacing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

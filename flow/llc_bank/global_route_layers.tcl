# ROUTING CAPACITY
# The platform holds back 25% of every layer for detailed routing. The far
# row leaves M6 as the only horizontal layer over ten macros. With chains
# restitched by clock leaf, the tree stage adds half the hold buffers it
# did. A flat 15% then overflowed by 110 on M2, M4 and M6 under the west
# inner macro, and the flow's incremental reroute stops on any overflow.
# M2 and M3, where the cells' pins are reached, keep 15%, and the upper
# layers 5%, which routed with no overflow.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.05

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

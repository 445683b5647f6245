# ROUTING CAPACITY
# The platform holds back 25% of every layer for detailed routing. The far
# row leaves M6 as the only horizontal layer over ten macros, and at 25% a
# trial global route of the placed bank overflowed by 2,171 against 212 at
# 15%, so the bank keeps back 15%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

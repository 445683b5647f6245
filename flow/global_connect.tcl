# Placement and repair add buffers with their supply pins open.
global_connect

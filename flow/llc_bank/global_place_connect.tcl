# Timing-driven placement adds buffers with their supply pins open.
global_connect

# CLOCK WIRES
# The trunks to the banks and the hub's tree are meant for M5, which has
# under half the resistance that the platform assumes for clock wires.
set_wire_rc -clock -layer M5

# CLOCK GATE CLONES
source $::env(PROJECT_ROOT)/flow/clock_gates.tcl
llc_clone_clock_gates $::env(LLC_CLOCK_GATE_SINKS)

# CLOCK WIRES
# The trunks to the banks and the hub's tree are meant for M5, which has
# under half the resistance that the platform assumes for clock wires.
set_wire_rc -clock -layer M5

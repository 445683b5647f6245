# CLOCK
create_clock -name clk -period 1176 [get_ports clk]

# The scan controls stay free here, so the shift paths get hold repair in the
# same runs. The sign-off modes fix them by case analysis.
set bank_clock clk
source constraints/llc_bank_common.sdc

# SHIFT ENABLE
# scan_en is held in the functional mode and meets the scan clock in shift
# mode. Here it meets clk, so it is given the whole period to reach every
# scan flop, and repair does not build its tree for a 412 ps budget.
set_input_delay {*}$outside -max 0 [get_ports scan_en]

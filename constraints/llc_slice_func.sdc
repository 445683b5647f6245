# CLOCK
create_clock -name clk -period 1176 [get_ports clk]

# MODE
# Functional mode: the clock mux passes clk and the chains hold.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no chain shifts.
set_case_analysis 0 [get_ports scan_en]

source constraints/llc_slice_common.sdc
source constraints/llc_slice_budget.sdc

# SHIFT ENABLE
set_input_delay {*}$outside -max 470.4 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

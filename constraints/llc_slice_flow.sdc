# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test_mode stays free here, so both clocks reach the clock mux output. Only
# one of them passes it at a time.
set_clock_groups -physically_exclusive -group clk -group scan_clk

source constraints/llc_slice_common.sdc
source constraints/llc_slice_budget.sdc

# SHIFT ENABLE
# scan_en is held in the functional mode and changes only in shift mode,
# so here it is timed against scan_clk with the shift mode's budget. Against
# clk, repair would build its tree to every scan flop and bank for a
# functional budget that no mode has.
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_en]

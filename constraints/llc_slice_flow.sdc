# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test_mode stays free here, so both clocks reach the clock mux output. Only
# one of them passes it at a time.
set_clock_groups -physically_exclusive -group clk -group scan_clk

source constraints/llc_slice_common.sdc
source constraints/llc_slice_budget.sdc

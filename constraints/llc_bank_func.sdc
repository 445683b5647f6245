# CLOCK
create_clock -name clk -period 1176 [get_ports clk]

# MODE
# Functional mode: test mode off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no chain shifts, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

set bank_clock clk
source constraints/llc_bank_common.sdc

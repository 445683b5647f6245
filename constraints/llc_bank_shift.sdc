# CLOCK
# The slice's clock mux puts the scan clock on the bank's only clock port.
create_clock -name scan_clk -period 10000 [get_ports clk]

# MODE
# Shift mode: test mode on.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every chain shifts, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set bank_clock scan_clk
source constraints/llc_bank_common.sdc

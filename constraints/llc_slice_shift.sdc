# CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Shift mode: the clock mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every chain shifts.
set_case_analysis 1 [get_ports scan_en]

source constraints/llc_slice_common.sdc

# PORT BUDGETS
# Every port is timed against scan_clk, 40% of the period in and 45% out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {req_* rsp_* mem_* test_mode scan_en scan_in* scan_bank_in*} -filter "direction == input"]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request and response channels, to the mesh stop that abuts the slice.
set mesh_inputs [get_ports {req_* rsp_*} -filter "direction == input"]
set mesh_outputs [get_ports {req_* rsp_*} -filter "direction == output"]
set_input_delay {*}$outside -max 470 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 530 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# Memory side, whose neighbour is farther away.
set memory_inputs [get_ports mem_* -filter "direction == input"]
set memory_outputs [get_ports mem_* -filter "direction == output"]
set_input_delay {*}$outside -max 640 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 640 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Test ports, the slice's own chains and the banks', 40% of the period in
# and 45% out. scan_en takes its delay in each mode's own file.
set test_inputs [get_ports {test_mode scan_in* scan_bank_in*}]
set test_outputs [get_ports {scan_out* scan_bank_out*}]
set_input_delay {*}$outside -max 470.4 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 529.2 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

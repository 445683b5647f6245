# UNCERTAINTY
set_clock_uncertainty -setup 35 [get_clocks $bank_clock]
set_clock_uncertainty -hold 8 [get_clocks $bank_clock]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs get 10% each way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every bank port is registered at its pin. The hub's logic and the spine's
# wires take 65% of the period outside the bank, in both directions.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $bank_clock]
set budget [expr {0.65 * [get_property [get_clocks $bank_clock] period]}]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The top's last reset register stands next to the rst_n pin, so the
# reset's tree inside the bank gets the rest of the period.
set_input_delay {*}$outside -max [expr {0.15 * [get_property [get_clocks $bank_clock] period]}] [get_ports rst_n]

# Run from the project root as: openroad -threads 4 -exit flow/llc_slice/report_placed.tcl
# with SLICE_ODB set to a placed database, SLICE_MODE to func or shift,
# BANK_ABSTRACT to the folder of the bank's views, SLICE_DEF to a DEF for the
# picture and SLICE_CONGESTION_REPORT to the global router's marker file.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(SLICE_ODB)
write_def $::env(SLICE_DEF)

# SLOW CORNER
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $::env(BANK_ABSTRACT)/llc_bank_slow.lib
read_sdc constraints/llc_slice_$::env(SLICE_MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# CELLS
report_cell_usage

# TIMING
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [get_pins -of_objects [get_cells u_bank_*] -filter "direction == output"] \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_bank_*] -filter "direction == input"] \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [all_inputs] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [all_outputs] -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# CONGESTION
# Global routing on M2 to M7 gives the overflow that detailed routing would meet.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The first pass gives the estimate. Rip-up rounds took about three minutes
# each on this die, and one of them stopped with GRT-0228 (an edge usage
# of 65535 over a bank), so none are run.
global_route -allow_congestion -congestion_iterations 0 \
  -congestion_report_file $::env(SLICE_CONGESTION_REPORT) -verbose

# TIMING ON GLOBAL ROUTES
# The placement estimate gives every wire one average layer, which overstates
# the long M6 and M7 runs to the banks and the edge pins.
estimate_parasitics -global_routing
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

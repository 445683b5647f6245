# Run from the project root as: openroad -threads 8 -exit flow/llc_bank/report_placed.tcl
# with LLC_ODB set to a placed database and LLC_MODE to func or shift.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(LLC_ODB)

# SLOW CORNER
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_sdc constraints/llc_bank_$::env(LLC_MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
# Global routing on M2 to M6 gives the overflow that detailed routing would meet.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(LLC_CONGESTION_REPORT) -verbose

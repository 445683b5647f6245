set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LLC_VIEW_CORNER)
set out $::env(LLC_VIEW_DIR)
file mkdir $out
read_db $::env(LLC_VIEW_ODB)

# ONE CORNER
# Each view is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
set process [dict get {slow SS fast FF typical TT} $corner]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_2*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
proc llc_parasitics {} {
  if {[info exists ::env(LLC_VIEW_SPEF)]} {
    read_spef $::env(LLC_VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
llc_parasitics

# CONSTRAINTS
# The views come from the flow's SDC, which leaves test_mode and scan_en
# free, so the shift ports get their arcs too. Its set_driving_cell is
# dropped, because the timing model would add that cell's delay into every
# arc from the clock port.
set file [open constraints/llc_bank_common.sdc]
set common [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $common {} common

set file [open constraints/llc_bank_flow.sdc]
set sdc [read $file]
close $file
if {![regsub -line {^source constraints/llc_bank_common.sdc$} $sdc $common sdc]} {
  error "constraints/llc_bank_flow.sdc no longer sources the common constraints"
}
set file [open $out/llc_bank_views.sdc w]
puts $file $sdc
close $file

set ::clock_tree_built 1
read_sdc $out/llc_bank_views.sdc
set_propagated_clock [all_clocks]

# The port loads came after the parasitics, so those are annotated again.
llc_parasitics

# VIEWS
write_timing_model -library_name llc_bank_$corner -cell_name llc_bank $out/llc_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/llc_bank.lef
}

# Run from the project root as: openroad -exit scripts/slice_bank_views.tcl, once
# for each of slow, fast and typical in VIEW_CORNER, with BANK_ODB set to a
# placed bank and VIEW_DIR to the folder for the views.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out
read_db $::env(BANK_ODB)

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

# CONSTRAINTS
# The functional SDC is read without its set_driving_cell, which the timing
# model would otherwise add into every arc from the clock port.
set common [open constraints/llc_bank_common.sdc]
set text [read $common]
close $common
regsub -all -line {^set_driving_cell .*$} $text {} text
set functional [open constraints/llc_bank_func.sdc]
set mode [read $functional]
close $functional
regsub -line {^source constraints/llc_bank_common.sdc$} $mode $text mode
set sdc [open $out/llc_bank_views.sdc w]
puts $sdc $mode
close $sdc
read_sdc $out/llc_bank_views.sdc

source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name llc_bank_$corner -cell_name llc_bank $out/llc_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/llc_bank.lef
}

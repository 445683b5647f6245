# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and the M5 and M6 straps feed the top's own rows in the spine, the
# channels and the margins. M7 straps run over the whole slice, crossing
# the banks' M6 pins. VDD and VSS alternate every half pitch.
set m7_width $::env(SLICE_M7_STRAP_WIDTH_UM)
set m7_pitch $::env(SLICE_M7_STRAP_PITCH_UM)
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $::env(SLICE_M7_STRAP_OFFSET_UM)

# The default V6 array puts cuts 34 nm apart, under the 45 nm that the kit's
# rules ask, so the M6 to M7 arrays get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# BANKS
define_pdn_grid -name bank -macro -cells llc_bank -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078


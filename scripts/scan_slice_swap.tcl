source [file join $::env(PROJECT_ROOT) flow scan.tcl]

# SCAN FLOPS
llc_scan_swap

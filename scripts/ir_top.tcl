# Run as: openroad -no_init -exit scripts/ir_top.tcl, with LLC_IR_ODB, LLC_IR_BANK_REPORT,
# LLC_IR_SEGMENT_UM, LLC_IR_LIMIT_PCT and LLC_IR_DIR set.

set platform $::env(FLOW_HOME)/platforms/asap7
set odb_file $::env(LLC_IR_ODB)
set bank_report $::env(LLC_IR_BANK_REPORT)
set segment_um $::env(LLC_IR_SEGMENT_UM)
set limit_pct $::env(LLC_IR_LIMIT_PCT)
set out $::env(LLC_IR_DIR)
set supply_v 0.7
file mkdir $out

foreach file [list $odb_file $bank_report constraints/llc_slice_func.sdc] {
  if {![file exists $file]} {
    puts "FAIL ir_top: no file $file"
    exit 1
  }
}

# BANK POWER
# Each bank draws the power of its own sign-off run, as the command's ir
# check assumes for a hardened block.
set file [open $bank_report]
set report [read $file]
close $file
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> bank_mw]} {
  puts "FAIL ir_top: no power_mw in $bank_report"
  exit 1
}

# DESIGN
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty build/llc_bank/abstract/llc_bank_typical.lib
read_db $odb_file
read_sdc constraints/llc_slice_func.sdc

# BANK SUPPLY PINS IN SEGMENTS
# The solver draws a block's current at the centre of each of its supply
# pin shapes, so a bank's current would enter its 35 M6 straps at 35 points.
# The bank's grid takes it from the whole length of each strap, so every
# strap is also given as segments of LLC_IR_SEGMENT_UM (0 leaves the pins
# as they are).
set master [[ord::get_db] findMaster llc_bank]
if {$master eq "NULL"} {
  puts "FAIL ir_top: no llc_bank master in $odb_file"
  exit 1
}
set segment [expr {round($segment_um * 1000)}]
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  set segments 0
  set shapes 0
  foreach mpin [$mterm getMPins] {
    set rects {}
    foreach box [$mpin getGeometry] {
      lappend rects [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    incr shapes [llength $rects]
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      if {$segment <= 0} {
        continue
      }
      for {set x $x0} {$x + $segment <= $x1} {incr x $segment} {
        odb::dbBox_create $mpin $layer $x $y0 [expr {$x + $segment}] $y1
        incr segments
      }
    }
  }
  puts "llc_bank $name: $shapes pin shapes, $segments segments added"
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
set banks [get_cells u_bank_*]
if {[llength $banks] != 8} {
  puts "FAIL ir_top: [llength $banks] banks found, 8 expected"
  exit 1
}
foreach bank $banks {
  set_pdnsim_inst_power -inst [get_full_name $bank] -power [expr {$bank_mw / 1000.0}]
}

set status 0
foreach net {VDD VSS} {
  set voltages $out/ir_top_$net.csv
  file delete $voltages
  analyze_power_grid -net $net -voltage_file $voltages -source_type FULL
  if {![file exists $voltages]} {
    puts "FAIL ir_top: $net: no voltage file"
    exit 1
  }
  set file [open $voltages]
  gets $file header
  set worst_drop -1.0
  set worst_instance ""
  set rows 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      puts "FAIL ir_top: $net: unparsed line: $line"
      exit 1
    }
    set drop [expr {$net eq "VDD" ? $supply_v - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_instance [lindex $fields 0]
    }
    incr rows
  }
  close $file
  if {$rows == 0} {
    puts "FAIL ir_top: $net: no instance in the voltage file"
    exit 1
  }
  set percent [expr {100.0 * $worst_drop / $supply_v}]
  set verdict [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s ir_top %s: %.2f%% (%.2f mV) at %s, limit %.1f%%, %d instances" \
    $verdict $net $percent [expr {1000.0 * $worst_drop}] $worst_instance $limit_pct $rows]
}
exit $status

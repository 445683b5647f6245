set start [clock milliseconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { error "flat timing: cannot read $path" }
  return $path
}

proc elapsed {since} {
  return [format "%.1f s" [expr {([clock milliseconds] - $since) / 1000.0}]]
}

set corner [setting LLC_FLAT_CORNER slow]
set mode [setting LLC_FLAT_MODE func]
set out [setting LLC_FLAT_DIR build/flat_timing]
set slice_netlist [need_file [setting LLC_FLAT_SLICE_NETLIST build/llc_slice/results/asap7/llc_slice/base/6_final.v]]
set slice_spef [need_file [setting LLC_FLAT_SLICE_SPEF build/llc_slice/results/asap7/llc_slice/base/6_final.spef]]
set bank_netlist [need_file [setting LLC_FLAT_BANK_NETLIST build/llc_bank/results/asap7/llc_bank/base/6_final.v]]
set bank_spef [need_file [setting LLC_FLAT_BANK_SPEF build/llc_bank/results/asap7/llc_bank/base/6_final.spef]]
set sdc [need_file constraints/llc_slice_$mode.sdc]
if {$corner ni {slow fast}} { error "flat timing: unknown corner $corner" }
file mkdir $out

# LIBRARIES
# The asap7 platform's SS and FF lists for LVT, RVT and SLVT. The SRAMs have
# one typical view, which both corners read.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
suppress_msg 1212
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                  OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_$name]
  }
}
foreach macro $macros {
  read_liberty [need_file $platform/lib/NLDM/$macro.lib]
}

# NETLISTS
read_verilog $slice_netlist
read_verilog $bank_netlist
link_design llc_slice

set banks [lsort [lmap cell [get_cells -filter "ref_name == llc_bank" *] { get_full_name $cell }]]
if {[llength $banks] != 8} { error "flat timing: [llength $banks] llc_bank instances, expected 8" }

# A cell master that no Liberty holds is linked as an empty black box, and its
# paths would drop out without a message.
set unresolved {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} { dict incr unresolved [[$instance cell] name] }
}
if {[dict size $unresolved]} {
  error "flat timing: unresolved cells (master count): $unresolved"
}
set leaf_count [sta::network_leaf_instance_count]
set load_time [elapsed $start]
puts "flat timing: linked $leaf_count leaf instances in $load_time"

# PARASITICS
# Each SPEF is read with its warnings captured, so that names that match
# nothing in the netlist are counted.
set unmatched_limit [setting LLC_FLAT_UNMATCHED_LIMIT 10]
set parasitics_start [clock milliseconds]
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $file } message]
  set log [sta::redirect_string_end]
  if {$failed} { error "flat timing: read_spef $args $file: $message" }
  set unmatched [regexp -all -line {not found} $log]
  if {$unmatched > $::unmatched_limit} {
    puts $log
    error "flat timing: $file [join $args] has $unmatched unmatched names, more than $::unmatched_limit"
  }
  return $unmatched
}
set spef_lines [list "[format %-12s top] [read_parasitics $slice_spef]"]
foreach bank $banks {
  lappend spef_lines "[format %-12s $bank] [read_parasitics $bank_spef -path $bank]"
}

# Drivers whose net has no load (dangling tie cells, clock-tree dummy loads,
# unused SRAM outputs) carry no wire in the SPEF, so they are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: cannot read report_parasitic_annotation:\n$annotation"
}
proc leaf_pin_count {pin} {
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_leaf]} { incr count }
  }
  $pins finish
  return $count
}
set unannotated {}
set dangling 0
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { lappend unannotated $name; continue }
  if {[leaf_pin_count $pin] < 2} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
if {$listed != $missing + $partial} {
  error "flat timing: report_parasitic_annotation counts [expr {$missing + $partial}] drivers but lists $listed"
}
if {[llength $unannotated] > $unmatched_limit} {
  puts [join $unannotated \n]
  error "flat timing: [llength $unannotated] loaded drivers without parasitics, more than $unmatched_limit"
}
set parasitics_time [elapsed $parasitics_start]
puts "flat timing: parasitics read in $parasitics_time"

# TOP REGISTERS FOR PORT BUDGETS
# The budget SDC counts port delays from the mean clock arrival at the
# registers. At the top level the banks are macros and stay out of that
# mean, so here their registers are dropped from it after the procedures are
# sourced, to give the same reference register as the top-level run.
set bank_prefixes [lmap bank $banks { string cat $bank / }]
proc in_bank {pin} {
  set name [get_full_name $pin]
  foreach prefix $::bank_prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}
proc top_registers_only {command code result op} {
  if {$code != 0 || [file tail [lindex $command end]] ne "sdc.tcl"} return
  if {[info commands ::clock_arrival::flat_latencies] ne ""} { rename ::clock_arrival::flat_latencies {} }
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [flat_latencies $skip] {
      dict set found $clock [dict filter $pins script {pin corners} { expr {![::in_bank $pin]} }]
    }
    return $found
  }
}
trace add execution source leave top_registers_only

# CONSTRAINTS
# The slice SDC sets the 5% derates and the uncertainty. The SRAMs inside the
# banks have only a typical view, so they get 10%, as in the bank's own SDC.
# These settings go ahead of the SDC because its port budgets already time
# the whole design once, and a change after that would time it again.
set constraints_start [clock milliseconds]
foreach macro $macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set ::clock_tree_built 1
read_sdc $sdc
trace remove execution source leave top_registers_only
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { set_propagated_clock $clock }
}
puts "flat timing: constraints read in [elapsed $constraints_start]"

# TIMING
set timing_start [clock milliseconds]
set report [open $out/flat_timing_${corner}_$mode.rpt w]
puts $report "Flat timing of llc_slice, corner $corner, mode $mode"
puts $report "slice netlist $slice_netlist, SPEF $slice_spef"
puts $report "bank netlist  $bank_netlist, SPEF $bank_spef (read for each of [llength $banks] instances)"
puts $report "leaf instances $leaf_count"
puts $report ""
puts $report "SPEF names unmatched (limit $unmatched_limit each)"
foreach line $spef_lines { puts $report "  $line" }
puts $report "loaded drivers without parasitics [llength $unannotated] (limit $unmatched_limit), drivers without load $dangling"
foreach name $unannotated { puts $report "  $name" }

proc figure {value what} {
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    error "flat timing: no figure for $what ($value)"
  }
  return $value
}

set summary [list $corner $mode]
foreach {check side} {setup max hold min} {
  set worst [figure [worst_slack -$side] "$check WNS"]
  set total [figure [total_negative_slack -$side] "$check TNS"]
  set violations [figure [sta::endpoint_violation_count $side] "$check violating endpoints"]
  if {$worst < 0} { set worst_negative $worst } else { set worst_negative 0.0 }
  puts $report ""
  puts $report "[string toupper $check]"
  puts $report [format "  WNS %.1f ps, TNS %.1f ps, violating endpoints %d" $worst_negative $total $violations]
  puts $report [format "  worst slack %.1f ps" $worst]
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "flat timing: no $check paths" }
  foreach path [lrange $paths 0 4] {
    puts $report [format "  %8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  lappend summary $check [format "%.1f" $worst_negative] [format "%.1f" $total] $violations
}

# A miss at SS, or a hold miss at FF, fails sign-off. Setup at FF is for the record.
lassign [lrange $summary 2 end] - setup_wns - - - hold_wns - -
set missed [expr {$hold_wns < 0 || ($corner eq "slow" && $setup_wns < 0)}]
set verdict [expr {$missed ? "MISS" : "MET"}]
set timing_time [elapsed $timing_start]
puts "flat timing: setup and hold reported in $timing_time"

# CLOCK ARRIVAL
# Latency at each register's active clock edge, midway between early and
# late, as the budget procedures measure it.
set arrival_start [clock milliseconds]
if {[info commands ::clock_arrival::flat_latencies] eq ""} {
  error "flat timing: $sdc never sourced the clock arrival procedures"
}
set clock_lines {}
dict for {clock pins} [::clock_arrival::flat_latencies {}] {
  set groups {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set group top
    foreach bank $banks {
      if {[string first $bank/ $name] == 0} { set group $bank; break }
    }
    if {[[[$pin instance] liberty_cell] name] in $macros} { append group " SRAM" }
    foreach value [dict values $corners] { dict lappend groups $group [sta::time_sta_ui $value] }
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend clock_lines [format "  %-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}
puts "flat timing: clock arrival measured in [elapsed $arrival_start]"
if {![llength $clock_lines]} { error "flat timing: no propagated clock arrival at any register" }
puts $report ""
puts $report "CLOCK ARRIVAL AT REGISTERS (ps)"
puts $report [format "  %-10s %-16s %7s %8s %8s %8s %8s" clock group count min max mean spread]
foreach line $clock_lines { puts $report $line }
foreach name [array names ::clock_arrival::chosen] {
  puts $report "  port budget reference (top register nearest the top mean): [lindex [split $name ,] 1]"
}

regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
set total_time [elapsed $start]
puts $report ""
puts $report "run time: read and link $load_time, parasitics $parasitics_time, timing $timing_time, total $total_time, peak memory [expr {$peak_kb / 1024}] MB"
set line [format "SUMMARY %-5s %-5s %s WNS %s TNS %s violations %d, %s WNS %s TNS %s violations %d, %s (%s)" \
  {*}$summary $verdict $total_time]
puts $report $line
close $report
puts $line

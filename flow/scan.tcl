# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. The kit's
# SDFH has no Q, so its QN keeps the function and the chains invert at each
# stage. odb cannot swap masters with different pins, so each flop is made
# again under its own name.
proc llc_scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [llc_port_net scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  puts "llc_scan_swap: $swapped flops swapped for scan flops"
  return $swapped
}

# The net of a port, made for a port that has none.
proc llc_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# CHAIN ORDER
# Flops are dealt into chains by x, in equal counts. Inside its stripe a
# chain runs down the west half from the far edge and back up the east half,
# so both ends lie at the far edge.
proc llc_scan_order {chains max_length far_edge} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "scan flop [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }

  set count [llength $flops]
  set per_chain [expr {($count + $chains - 1) / $chains}]
  if {$per_chain > $max_length} {
    error "$count scan flops need chains of $per_chain, more than $max_length"
  }

  set down [expr {$far_edge eq "north" ? "-decreasing" : "-increasing"}]
  set up [expr {$far_edge eq "north" ? "-increasing" : "-decreasing"}]
  set flops [lsort -integer -index 0 $flops]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 1 $down [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 $up [lrange $stripe $half end]]
    lappend order [lmap flop [concat $west $east] {lindex $flop 2}]
  }
  return $order
}

# CHAIN STITCH
# scan_in[k] feeds the first SI of chain k, each QN feeds the next SI, and
# the last QN drives scan_out[k]. The tie cell that held an unused scan
# output low is removed. With a buffer master given, the port is driven
# through a buffer placed at the pin, as a port buffer would be, since the
# ports are stitched after the flow buffered the others.
proc llc_scan_stitch {order {port_buffer ""}} {
  set block [ord::get_db_block]
  set chain 0

  foreach flops $order {
    # A flop whose QN already drives a port cannot end a chain.
    for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
      if {![llc_drives_port [lindex $flops $last]]} {
        break
      }
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set first [lindex $flops 0]
    [$first findITerm SI] connect [llc_port_net scan_in\[$chain\]]

    set previous $first
    foreach flop [lrange $flops 1 end] {
      [$flop findITerm SI] connect [llc_flop_output $previous]
      set previous $flop
    }

    set port [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      llc_remove_tie $old
    }
    if {$port_buffer eq ""} {
      $port connect [llc_flop_output $previous]
    } else {
      llc_buffer_port $port [llc_flop_output $previous] $port_buffer
    }
    incr chain
  }
  puts "llc_scan_stitch: $chain chains of up to [tcl::mathfunc::max {*}[lmap flops $order {llength $flops}]] flops"
}

proc llc_buffer_port {port net master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no buffer master $master_name"
  }
  set name [string map {[ _ ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net

  set core [$block getCoreArea]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc llc_flop_output {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $output connect $net
  }
  return $net
}

proc llc_drives_port {flop} {
  set net [[$flop findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc llc_remove_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

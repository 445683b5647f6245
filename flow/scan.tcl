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

# CHAINS BY CLOCK LEAF
# Once the tree is built, the chains are dealt again by clock leaf: the
# flops on one leaf net follow each other, and the leaves are dealt into
# chains by x and snaked as before, so each chain keeps its stripe and its
# ports. A hop between leaves can need several hold buffers, because gated
# branches are balanced coarsely, and a hop inside a leaf needs none.
proc llc_scan_reach {net predicate} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[{*}$predicate $iterm]} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend further $next
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

proc llc_is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" &&
                [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

# The input of the buffer that drives the given port, or the port itself
# where the flop's output net holds it. A buffer on the way may have other
# loads, so only the one at the port moves with the chain's end.
proc llc_scan_port_load {net port} {
  if {[$port getNet] eq $net} {
    return $port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    if {[$port getNet] eq $next} {
      return $iterm
    }
    set load [llc_scan_port_load $next $port]
    if {$load ne ""} {
      return $load
    }
  }
  return ""
}

# Every connection but the scan inputs and the chain ends' port buffers.
proc llc_functional_connections {} {
  set connections [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} continue
      dict set connections "[$inst getName]/$pin" [$net getName]
    }
  }
  return $connections
}

proc llc_scan_regroup {deal {sync_pattern ""}} {
  set block [ord::get_db_block]

  # PRESENT CHAINS
  set chains {}
  set total 0
  set hops_before 0
  for {set index 0} {[set port [$block findBTerm scan_in\[$index\]]] ne "NULL"} {incr index} {
    set si [llc_scan_reach [$port getNet] llc_is_scan_input]
    if {$si eq ""} {
      error "scan_in\[$index\] reaches no scan flop"
    }
    set chain [list [$si getInst]]
    while {[set next [llc_scan_reach [llc_flop_output [lindex $chain end]] llc_is_scan_input]] ne ""} {
      if {[[[$next getInst] findITerm CLK] getNet] ne [[[lindex $chain end] findITerm CLK] getNet]} {
        incr hops_before
      }
      lappend chain [$next getInst]
      if {[llength $chain] > 100000} {
        error "chain $index does not end"
      }
    }
    set out [$block findBTerm scan_out\[$index\]]
    set load [llc_scan_port_load [llc_flop_output [lindex $chain end]] $out]
    if {$load eq ""} {
      error "chain $index does not end on scan_out\[$index\]"
    }
    lappend chains [dict create input [$si getNet] output $load flops $chain]
    incr total [llength $chain]
  }
  set count [llength $chains]

  # LEAF GROUPS
  set groups [dict create]
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      set box [$flop getBBox]
      dict lappend groups [[$flop findITerm CLK] getNet] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
    }
  }
  set keyed {}
  dict for {clock members} $groups {
    set x 0
    foreach member $members {
      incr x [lindex $member 0]
    }
    lappend keyed [list [expr {$x / [llength $members]}] $members]
  }
  set keyed [lsort -integer -index 0 $keyed]

  # NEW CHAINS
  set orders {}
  foreach order [{*}$deal $count $total $keyed] {
    if {[llength $order] < 2} {
      error "a dealt chain holds [llength $order] flops"
    }
    # A flop whose output reaches a port cannot end a chain, and no
    # synchronizer stage may start or end one.
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set flop [lindex $order $last]
      if {![llc_drives_port $flop] && ($sync_pattern eq "" || ![string match $sync_pattern [$flop getName]])} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    for {set first 0} {$first < [llength $order] - 1} {incr first} {
      if {$sync_pattern eq "" || ![string match $sync_pattern [[lindex $order $first] getName]]} {
        break
      }
    }
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
    lappend orders $order
  }
  if {[llength $orders] != $count} {
    error "dealt [llength $orders] chains for $count scan ports"
  }
  set dealt 0
  foreach order $orders {
    incr dealt [llength $order]
  }
  if {$dealt != $total} {
    error "dealt $dealt scan flops of $total"
  }

  # RESTITCH
  set before [llc_functional_connections]
  set port_buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set driver [[[$block findBTerm scan_out\[$index\]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend port_buffers "[[$driver getInst] getName]/A"
    }
  }
  set longest 0
  set hops_after 0
  foreach chain $chains order $orders {
    set longest [expr {max($longest, [llength $order])}]
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    [[lindex $order 0] findITerm SI] connect [dict get $chain input]
    for {set position 1} {$position < [llength $order]} {incr position} {
      set flop [lindex $order $position]
      set previous [lindex $order [expr {$position - 1}]]
      [$flop findITerm SI] connect [llc_flop_output $previous]
      if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr hops_after
      }
    }
    set load [dict get $chain output]
    $load disconnect
    $load connect [llc_flop_output [lindex $order end]]
  }
  llc_remove_dangling_buffers

  # Nothing but scan inputs, the port buffers at the chains' ends, and
  # buffers left with no load may change here.
  set after [llc_functional_connections]
  set changed 0
  dict for {pin net} $before {
    if {[dict exists $after $pin]} {
      if {[dict get $after $pin] eq $net || $pin in $port_buffers} continue
      puts "llc_scan_regroup: $pin moved from $net to [dict get $after $pin]"
      incr changed
    } elseif {[$block findInst [file dirname $pin]] ne "NULL" && [file tail $pin] ne "QN"} {
      puts "llc_scan_regroup: $pin left $net"
      incr changed
    }
  }
  if {$changed} {
    error "llc_scan_regroup: $changed connections other than scan inputs changed"
  }
  puts "llc_scan_regroup: $count chains of up to $longest flops, [dict size $groups] clock leaves, hops between leaves $hops_before before and $hops_after after"
}

# Leaf groups are {x {{x y flop} ...}}, sorted by x. Groups are dealt
# into chains by cumulative count, so a chain holds whole leaves.
proc llc_deal_groups {groups count total} {
  set dealt 0
  set position 0
  set parts {}
  for {set index 0} {$index < $count} {incr index} {
    set goal [expr {round(double($total) * ($index + 1) / $count)}]
    set taken {}
    while {$position < [llength $groups] && ($dealt < $goal || ![llength $taken])} {
      set group [lindex $groups $position]
      lappend taken $group
      incr dealt [llength [lindex $group 1]]
      incr position
    }
    lappend parts $taken
  }
  return $parts
}

# Groups split at their median on one axis, the first half run along the
# other axis in one direction and the second half back.
proc llc_snake_groups {groups split_axis run_axis first_direction second_direction} {
  set keyed {}
  foreach group $groups {
    set sum(0) 0
    set sum(1) 0
    foreach member [lindex $group 1] {
      incr sum(0) [lindex $member 0]
      incr sum(1) [lindex $member 1]
    }
    set size [llength [lindex $group 1]]
    lappend keyed [list [expr {$sum(0) / $size}] [expr {$sum(1) / $size}] [lindex $group 1]]
  }
  set keyed [lsort -integer -index $split_axis $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] \
      direction [list $first_direction $second_direction] {
    foreach entry [lsort -integer -index $run_axis $direction $part] {
      foreach member [lsort -integer -index $run_axis $direction [lindex $entry 2]] {
        lappend order [lindex $member 2]
      }
    }
  }
  return $order
}

# The bank's chains: stripes by x, down the west half from the far edge
# and back up the east half.
proc llc_deal_stripes {far_edge count total groups} {
  set down [expr {$far_edge eq "north" ? "-decreasing" : "-increasing"}]
  set up [expr {$far_edge eq "north" ? "-increasing" : "-decreasing"}]
  set orders {}
  foreach part [llc_deal_groups $groups $count $total] {
    lappend orders [llc_snake_groups $part 0 1 $down $up]
  }
  return $orders
}

# The top's chains: the west and east halves each dealt by y into bands,
# the lowest band first, each run away from its edge along its lower half
# and back along its upper half.
proc llc_deal_side_bands {count total groups} {
  set half_total 0
  set split 0
  while {$split < [llength $groups] && $half_total < $total / 2} {
    incr half_total [llength [lindex [lindex $groups $split] 1]]
    incr split
  }
  set orders {}
  set side_count [expr {$count / 2}]
  foreach side {west east} part [list [lrange $groups 0 [expr {$split - 1}]] [lrange $groups $split end]] \
      side_total [list $half_total [expr {$total - $half_total}]] {
    set outward [expr {$side eq "west" ? "-increasing" : "-decreasing"}]
    set inward [expr {$side eq "west" ? "-decreasing" : "-increasing"}]
    set by_y {}
    foreach group $part {
      set y 0
      foreach member [lindex $group 1] {
        incr y [lindex $member 1]
      }
      lappend by_y [list [expr {$y / [llength [lindex $group 1]]}] [lindex $group 1]]
    }
    foreach band [llc_deal_groups [lsort -integer -index 0 $by_y] $side_count $side_total] {
      lappend orders [llc_snake_groups $band 1 0 $outward $inward]
    }
  }
  return $orders
}

# Buffers left driving nothing, and flop outputs left on empty nets.
proc llc_remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  if {$removed} {
    puts "llc_remove_dangling_buffers: $removed buffers removed"
  }
}

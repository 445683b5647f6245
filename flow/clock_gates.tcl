# CLOCK GATE CLONES
# Synthesis gives each enable one clock gate, however many registers it
# holds: a request entry's header or a top FIFO entry is one gated net of
# hundreds of flops spread over the block. The tree builder then puts the
# whole subtree behind the gate, so the gate is clocked early (its enable
# loses that much of the cycle) and the free-running registers get delay
# buffers to match the deep gated branch.
#
# Before the tree, every gate with more than max_sinks clock sinks is split:
# its sinks are cut in two along the longer side of their bounding box until
# each group has max_sinks or fewer, the gate moves to the centre of the
# first group, and each other group gets a copy of the gate (same master,
# same CLK, ENA and SE nets) at its centre with a gated net of its own. The
# function is unchanged: every copy computes the same gated clock. The
# cells stand unlegalized until the tree stage's detailed placement.

proc llc_sink_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks as {iterm x y}, cut into groups of max_sinks or fewer.
proc llc_split_sinks {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  # Both halves hold a whole number of groups where they can.
  set groups [expr {int(ceil([llength $sinks] / double($max_sinks)))}]
  set first [expr {int(round([llength $sinks] * ($groups / 2) / double($groups)))}]
  if {$first < 1} {
    set first [expr {[llength $sinks] / 2}]
  }
  return [concat [llc_split_sinks [lrange $sorted 0 [expr {$first - 1}]] $max_sinks] \
            [llc_split_sinks [lrange $sorted $first end] $max_sinks]]
}

proc llc_group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $group]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc llc_clone_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    error "llc_clone_clock_gates: no clock gate found"
  }

  set split 0
  set copies 0
  set largest 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL"} {
      error "llc_clone_clock_gates: [$gate getName] drives no net"
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[llc_sink_location $iterm]]
      }
    }
    if {[$gated getBTerms] ne {}} {
      error "llc_clone_clock_gates: [$gated getName] reaches a port"
    }
    if {[llength $sinks] <= $max_sinks} {
      continue
    }
    if {[llength $sinks] > $largest} {
      set largest [llength $sinks]
    }

    set inputs {}
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "llc_clone_clock_gates: [$gate getName]/$pin is unconnected"
      }
      dict set inputs $pin $net
    }
    set master [$gate getMaster]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set groups [llc_split_sinks $sinks $max_sinks]
    set index 0
    foreach group $groups {
      lassign [llc_group_centre $group] x y
      if {$index == 0} {
        set inst $gate
      } else {
        set name "[$gate getName]_clone$index"
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
          error "llc_clone_clock_gates: cannot create $name"
        }
        dict for {pin net} $inputs {
          [$inst findITerm $pin] connect $net
        }
        set net_name "[$gated getName]_clone$index"
        set net [odb::dbNet_create $block $net_name]
        if {$net eq "NULL"} {
          error "llc_clone_clock_gates: cannot create net $net_name"
        }
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $inst setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
      $inst setPlacementStatus PLACED
      incr index
    }
    incr split
  }
  puts "llc_clone_clock_gates: [llength $gates] clock gates, $split split (largest $largest sinks),\
    $copies copies added, at most $max_sinks sinks each"
  return $copies
}

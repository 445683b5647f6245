set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# Hooks are sourced inside a procedure, so these helpers take all they use
# as arguments.
proc ports_matching {names pattern} {
  return [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
}

# EDGE SLOTS
# North and south pins stand on every third M7 track. Slots that would put
# a pin under or beside an M7 supply strap are dropped, so that each pin
# leaves straight down its own track. The grid's offset places the first
# strap's centre line. The corners are left to the grid's end straps.
set m7_pitch 0.064
set m7_offset 0.016
set slot_step 3
set strap_width $::env(SLICE_M7_STRAP_WIDTH_UM)
set strap_pitch [expr {$::env(SLICE_M7_STRAP_PITCH_UM) / 2.0}]
set strap_first [expr {$core_x0 + $::env(SLICE_M7_STRAP_OFFSET_UM)}]
set strap_clearance [expr {$strap_width / 2.0 + 0.12}]

set slots {}
for {set track 0} {$m7_offset + $track * $m7_pitch < $die_width - 6.0} {incr track $slot_step} {
  set x [expr {$m7_offset + $track * $m7_pitch}]
  if {$x < 6.0} {
    continue
  }
  set phase [expr {fmod($x - $strap_first, $strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_pitch}]
  }
  if {$phase < $strap_clearance || $strap_pitch - $phase < $strap_clearance} {
    continue
  }
  lappend slots $x
}
set free(north) $slots
set free(south) $slots

proc nearest_slot {slots x} {
  set best -1
  set best_distance 1e9
  set index 0
  foreach slot $slots {
    set distance [expr {abs($slot - $x)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc put_pin {name layer x y} {
  set length 0.5
  if {$layer eq "M7"} {
    set size [list 0.032 $length]
  } else {
    set size [list $length 0.024]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# Places names in order on the run of free slots centred on x, and returns
# the slots left.
proc put_block {slots names x y} {
  set count [llength $names]
  set first [expr {max(0, [nearest_slot $slots $x] - $count / 2)}]
  set last [expr {$first + $count - 1}]
  if {$last >= [llength $slots]} {
    utl::error FLW 911 "No room for $count pins at y = $y"
  }
  foreach name $names slot [lrange $slots $first $last] {
    put_pin $name M7 $slot $y
  }
  return [lreplace $slots $first $last]
}

# REQUEST AND RESPONSE PINS
# They sit on the north edge above the hub, requests to the west of the
# middle and responses to the east.
set request [concat [ports_matching $ports req_valid] [ports_matching $ports req_header*] \
  [ports_matching $ports req_byte_en*] [ports_matching $ports req_data*] \
  [ports_matching $ports req_credit] [ports_matching $ports req_fill_credit] [ports_matching $ports req_active]]
set response [concat [ports_matching $ports rsp_credit] [ports_matching $ports rsp_valid] \
  [ports_matching $ports rsp_header*] [ports_matching $ports rsp_data*]]
set free(north) [put_block $free(north) [concat $request $response] [expr {$die_width / 2.0}] $die_height]
set placed [concat $request $response]

# MEMORY-SIDE AND GLOBAL PINS
# Clock, reset and mode pins sit in the middle of the south edge, where the
# channel between the two centre columns leads up to the clock mux.
# mem_ready joins them, since it arrives late and selects in the hub.
set global_pins [concat [ports_matching $ports scan_clk] [ports_matching $ports clk] \
  [ports_matching $ports mem_ready] \
  [ports_matching $ports rst_n] [ports_matching $ports test_mode] [ports_matching $ports scan_en]]
set memory [concat [ports_matching $ports mem_active] \
  [ports_matching $ports mem_valid] [ports_matching $ports mem_header*] [ports_matching $ports mem_data*]]
set half [expr {[llength $memory] / 2}]
set south_pins [concat [lrange $memory 0 [expr {$half - 1}]] $global_pins [lrange $memory $half end]]
set free(south) [put_block $free(south) $south_pins [expr {$die_width / 2.0}] 0.0]
lappend placed {*}$south_pins

# BANK CHAIN PINS
# A port wired straight to a bank's scan pin goes to the slice edge at that
# bank's far side, at the nearest free slot to the bank pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_bank"} {
    continue
  }
  set bank_y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
  set edge [expr {$bank_y > $die_height / 2.0 ? "north" : "south"}]
  set edge_y [expr {$edge eq "north" ? $die_height : 0.0}]
  foreach iterm [$inst getITerms] {
    if {![string match scan_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set name [$bterm getName]
      if {$name in $placed} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set slot [nearest_slot $free($edge) $x]
      put_pin $name M7 [lindex $free($edge) $slot] $edge_y
      set free($edge) [lreplace $free($edge) $slot $slot]
      lappend placed $name
    }
  }
}

# TOP SCAN CHAINS
# Chains of the top's own flops end on the west and east edges in the
# spine, the lower half of the chain numbers on the west.
set chains [llength [ports_matching $ports scan_in*]]
set spine_middle [expr {$die_height / 2.0}]
set m4_pitch 0.048
set m4_offset 0.012
set chain_step 1.44
foreach {edge x first last} [list west 0.0 0 [expr {$chains / 2 - 1}] \
                                  east $die_width [expr {$chains / 2}] [expr {$chains - 1}]] {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names [ports_matching $ports "scan_in\\\[$chain\\\]"] [ports_matching $ports "scan_out\\\[$chain\\\]"]
  }
  set names [concat {*}$names]
  set y [expr {$spine_middle - $chain_step * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    set track [expr {round(($y - $m4_offset) / $m4_pitch)}]
    put_pin $name M4 $x [expr {$m4_offset + $track * $m4_pitch}]
    lappend placed $name
    set y [expr {$y + $chain_step}]
  }
}

# Every signal port must have been placed by a rule above.
set missing {}
foreach name $ports {
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 912 "[llength $missing] ports have no pin rule: [lrange [lsort -dictionary $missing] 0 19]"
}
utl::info FLW 913 "Placed [llength $placed] pins"

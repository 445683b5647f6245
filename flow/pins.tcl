# EDGE PINS
# Pins stand on every few routing tracks of the edge's layer, spread evenly
# over the span and centred in it. North and south pins are on M5, west and
# east pins on M4.
proc llc_place_edge_pins {names edge low high} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die_x1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set die_y1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]

  switch $edge {
    south { set layer M5; set size {0.024 0.192}; set fixed 0 }
    north { set layer M5; set size {0.024 0.192}; set fixed $die_y1 }
    west  { set layer M4; set size {0.192 0.024}; set fixed 0 }
    east  { set layer M4; set size {0.192 0.024}; set fixed $die_x1 }
    default { error "unknown edge $edge" }
  }
  set offset 0.012
  set pitch 0.048

  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set tracks [expr {int(floor(($high - $offset) / $pitch)) - $first}]
  set step [expr {$count > 1 ? $tracks / ($count - 1) : 0}]
  if {$count > 1 && $step < 2} {
    error "$count pins do not fit on the $edge edge between $low and $high um"
  }
  set first [expr {$first + ($tracks - $step * ($count - 1)) / 2}]

  set index 0
  foreach name $names {
    set along [expr {$offset + ($first + $index * $step) * $pitch}]
    if {$edge eq "south" || $edge eq "north"} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Signal ports whose names start with one of the prefixes, bus bits in order.
proc llc_ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach prefix $args {
      if {[string match $prefix* $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# BANKS
# Column and row of each bank, west to east. Banks 2c and 2c+1 share
# column c, one in each row.
set bank_slot {
  0 {0 north} 1 {0 south} 2 {1 north} 3 {1 south}
  4 {2 north} 5 {2 south} 6 {3 north} 7 {3 south}
}
set orientation {
  {west north} R0 {west south} MX
  {east north} MY {east south} R180
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      utl::error FLW 901 "Bank instance [$inst getName] has no index"
    }
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 902 "Expected 8 llc_bank instances, found [dict size $banks]"
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set master [[dict get $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(SLICE_CHANNEL_UM)
set margin_x [expr {($die_width - 4 * $bank_width - 3 * $channel) / 2.0}]
set margin_y $::env(SLICE_EDGE_MARGIN_Y_UM)
set south_y $margin_y
set north_y [expr {$die_height - $margin_y - $bank_height}]
set spine_low [expr {$south_y + $bank_height}]
set spine_high $north_y
set spine [expr {$spine_high - $spine_low}]
if {$margin_x < 1.0 || $spine < 80.0} {
  utl::error FLW 903 [format "Banks of %.1f x %.1f um leave a side margin of %.1f um and a spine of %.1f um" \
    $bank_width $bank_height $margin_x $spine]
}
utl::info FLW 904 [format "Bank %.3f x %.3f um, side margin %.2f um, spine %.2f um" \
  $bank_width $bank_height $margin_x $spine]

dict for {index inst} $banks {
  lassign [dict get $bank_slot $index] column row
  set side [expr {$column < 2 ? "west" : "east"}]
  set x [expr {$margin_x + $column * ($bank_width + $channel)}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientation [list $side $row]]
  $inst setPlacementStatus FIRM
  utl::info FLW 905 [format "%s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
    [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [$inst getOrient]]
}

# KEEP-OUT
# The droop and thermal monitor owns this square through M7, so it gets a
# hard placement blockage and an obstruction on every routing layer.
set keepout $::env(SLICE_KEEPOUT_UM)
set keepout_x [expr {$::env(SLICE_KEEPOUT_X_FRACTION) * $die_width}]
set keepout_y [expr {$die_height / 2.0}]
set keepout_box [list [um [expr {$keepout_x - $keepout / 2.0}]] [um [expr {$keepout_y - $keepout / 2.0}]] \
                      [um [expr {$keepout_x + $keepout / 2.0}]] [um [expr {$keepout_y + $keepout / 2.0}]]]
odb::dbBlockage_create $block {*}$keepout_box
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout_box
}

# The tap inserter cuts rows only around macros, so rows that cross the
# keep-out are split here. The M1 and M2 rails then stay out of it too.
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 ||
      [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set west_sites [expr {($keepout_x0 - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + (($keepout_x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  set orient [$row getOrient]
  set y [$box yMin]
  set x [$box xMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
}

# CHANNELS AND MARGINS
# The channels between the columns and the side margins beside the banks
# take no cells, so their rows are removed. With soft blockages there, the
# placer and the repairs put about 1,500 cells in the channel between the
# middle columns, on the port nets from the north and south edges to the
# hub, and the global route overflowed at the channel's sides, where only
# M7 crosses the banks. Hard blockages over the channels left the taps of
# the channel rows inside them. Without rows, those nets cross the banks
# on M7, with their buffers in the spine and the edge strips.
set bank_rows [list [um $south_y] [um $spine_low] [um $north_y] [um [expr {$north_y + $bank_height}]]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {y0 y1} $bank_rows {
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 906 "Removed $removed rows beside the banks"

# Soft blockages keep the hub's logic out of the edge strips, where buffers
# and clock cells can still be legalized.
set soft {}
lappend soft [list 0 0 $die_width $south_y]
lappend soft [list 0 [expr {$north_y + $bank_height}] $die_width $die_height]
foreach box $soft {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}

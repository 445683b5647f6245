set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CLOCK MUX
# The mux is the root of the clock tree, so it is fixed at the middle of the
# spine, where the trunks to all eight bank clock pins are shortest.
set cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(SLICE_CLOCK_MUX_PATTERN) [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  utl::error FLW 921 "No instance matches $::env(SLICE_CLOCK_MUX_PATTERN)"
}

set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_found 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
    set row_found 1
    break
  }
}
if {!$row_found} {
  utl::error FLW 922 "No row at the middle of the spine"
}

# Taps are already in the row, so each cell steps east past any fixed cell
# that it would overlap.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getBBox] yMin] == [$box yMin]} {
    lappend fixed [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

set site_width [[$row getSite] getWidth]
set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
foreach inst $cells {
  set width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span low high
    if {$x < $high && $x + $width > $low} {
      set x [expr {[$box xMin] + (($high - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  utl::info FLW 923 [format "%s (%s) fixed at (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set x [expr {$x + $width + 2 * $site_width}]
}

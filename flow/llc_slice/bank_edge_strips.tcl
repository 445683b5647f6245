# BANK EDGE STRIPS
# The bank's abstract (write_abstract_lef -bloat_occupied_layers) obstructs
# M1 to M6 over its core only, which leaves a strip along each vertical
# edge of the outline (1.08 um in the bank's view) that the router takes as
# free. The bank's GDS has no shape there, but its M6 supply straps, its
# pins, end at the strip, and a via that lands in a strip can overlap a
# strap's end. Every part of a bank's outline that its abstract leaves free
# on M1 to M6 is therefore obstructed here, for the global and the detailed
# route. A block pin inside such a part stops the stage, since the
# obstruction would cover it (tests/cases/bank_edge_strips).
proc master_strips {master layer} {
  set xs [list 0 [$master getWidth]]
  set ys [list 0 [$master getHeight]]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {$boxes eq {}} {
    error "the abstract of [$master getName] has no obstruction on $layer"
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  # The outline cut on every obstruction edge, less the cells that an
  # obstruction covers, then joined along y within each column.
  set strips {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set open ""
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set covered 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
          set covered 1
          break
        }
      }
      if {!$covered && $open eq ""} {
        set open $y0
      } elseif {$covered && $open ne ""} {
        lappend strips [list $x0 $open $x1 $y0]
        set open ""
      }
    }
    if {$open ne ""} {
      lappend strips [list $x0 $open $x1 [lindex $ys end]]
    }
  }
  return $strips
}

proc place_box {inst box} {
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  if {$orient in {MY R180}} {
    lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1
  }
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] has orientation $orient"
  }
  set origin [$inst getBBox]
  return [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
    [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strip_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    foreach strip [master_strips $master $layer] {
      lassign $strip sx0 sy0 sx1 sy1
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach pbox [$mpin getGeometry] {
            if {[$pbox getTechLayer] ne "NULL" && [[$pbox getTechLayer] getName] eq $layer
                && [$pbox xMin] < $sx1 && $sx0 < [$pbox xMax]
                && [$pbox yMin] < $sy1 && $sy0 < [$pbox yMax]} {
              error "pin [$mterm getName] of [$master getName] lies in a free part of its abstract on $layer"
            }
          }
        }
      }
      lassign [place_box $inst $strip] x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr strip_count
    }
  }
}
puts "obstructions over the banks' free edges: $strip_count"

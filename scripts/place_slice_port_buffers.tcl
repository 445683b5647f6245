set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE STRIPS
# The north and south pins sit beyond a row of banks, and nothing can be
# placed over a bank. Each pin's port buffer therefore moves into the strip
# between the banks and the die edge, straight in front of its pin. The
# long wire over the bank is then driven by a buffer in the spine and loads
# only this buffer, not the port.
set bank_low [$die yMax]
set bank_high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_low [expr {min($bank_low, [[$inst getBBox] yMin])}]
    set bank_high [expr {max($bank_high, [[$inst getBBox] yMax])}]
  }
}

set south_row ""
set north_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bank_low && ($south_row eq "" || [$box yMin] > [[$south_row getBBox] yMin])} {
    set south_row $row
  }
  if {[$box yMin] >= $bank_high && ($north_row eq "" || [$box yMin] < [[$north_row getBBox] yMin])} {
    set north_row $row
  }
}
if {$south_row eq "" || $north_row eq ""} {
  utl::error FLW 931 "No row between the banks and the north or south edge"
}

# PORT BUFFERS
# An input's buffer drives the wire over the bank, so it takes a strong
# size. An output's buffer only drives its pin.
set input_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set pin_box [$pin getBBox]
  if {[$pin_box yMin] == [$die yMin]} {
    set row $south_row
  } elseif {[$pin_box yMax] == [$die yMax]} {
    set row $north_row
  } else {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    if {[string match input* [$inst getName]]} {
      $inst swapMaster $input_master
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 932 "No port buffer found on the north or south edge"
}
utl::info FLW 933 "Moved $moved port buffers in front of their pins"

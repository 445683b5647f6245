source [file join $::env(PROJECT_ROOT) flow scan.tcl]

# CHAIN ORDER
# The top's chains end on the west and east edges in the spine. Flops are
# split at the median x, and each side is dealt by y into bands of equal
# count, the lowest band to the lowest chain. Inside its band a chain runs
# away from the edge along the lower half and back along the upper half.
# A synchronizer flop never ends a chain, so one found at either end is
# moved one place inward.
proc slice_scan_order {chains max_length sync_pattern} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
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

  set flops [lsort -integer -index 0 $flops]
  set side_chains [expr {$chains / 2}]
  set split [expr {$side_chains * $per_chain}]
  set order {}
  foreach side {west east} side_flops [list [lrange $flops 0 [expr {$split - 1}]] [lrange $flops $split end]] {
    set outward [expr {$side eq "west" ? "-increasing" : "-decreasing"}]
    set inward [expr {$side eq "west" ? "-decreasing" : "-increasing"}]
    set side_flops [lsort -integer -index 1 $side_flops]
    set band [expr {([llength $side_flops] + $side_chains - 1) / $side_chains}]
    for {set chain 0} {$chain < $side_chains} {incr chain} {
      set stripe [lrange $side_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]
      set half [expr {[llength $stripe] / 2}]
      set out [lsort -integer -index 0 $outward [lrange $stripe 0 [expr {$half - 1}]]]
      set back [lsort -integer -index 0 $inward [lrange $stripe $half end]]
      set chain_flops [lmap flop [concat $out $back] {lindex $flop 2}]
      set last [expr {[llength $chain_flops] - 1}]
      foreach {end inner} [list 0 1 $last [expr {$last - 1}]] {
        if {[string match $sync_pattern [[lindex $chain_flops $end] getName]]} {
          set held [lindex $chain_flops $end]
          lset chain_flops $end [lindex $chain_flops $inner]
          lset chain_flops $inner $held
        }
      }
      lappend order $chain_flops
    }
  }
  return $order
}

# CHAINS
# 36 chains of at most 300 flops, none of them entering a bank. The last
# flop of a chain can lie 400 um from its edge pin, so each scan output
# leaves through a buffer at the pin.
set order [slice_scan_order 36 300 $::env(SLICE_SYNC_PATTERN)]
llc_scan_stitch $order BUFx4_ASAP7_75t_R

# SUPPLIES
# Timing-driven placement adds buffers with their supply pins open.
global_connect

# Hold delay chains

# Give the delay cells that make up a deficit of hold at the fast corner
# without spending more than the setup room at the slow corner. Each entry of
# FBC_HOLD_CELLS is a cell with its fast delay (the least) and slow delay (the
# most) into a short wire. The larger cell serves any deficit above the
# smaller cell's delay.
proc fbc_hold_chain {deficit room} {
  lassign $::env(FBC_HOLD_CELLS) small small_fast small_slow large large_fast large_slow
  set cells {}
  while {$deficit > 0} {
    if {$deficit > $small_fast && $room >= $large_slow} {
      lappend cells $large
      set deficit [expr {$deficit - $large_fast}]
      set room [expr {$room - $large_slow}]
    } elseif {$room >= $small_slow} {
      lappend cells $small
      set deficit [expr {$deficit - $small_fast}]
      set room [expr {$room - $small_slow}]
    } else {
      break
    }
  }
  return [list $cells [expr {$deficit > 0}]]
}

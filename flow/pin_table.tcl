# Pin table for the integration guide

set database $::env(FBC_DATABASE)
set table $::env(FBC_PIN_TABLE)
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set units [[$block getTech] getDbUnitsPerMicron]

# Return the side of the die that a pin shape touches
proc side_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Group signal pins by bus and side
set groups [dict create]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bus $name
  regexp {^(.*)\[[0-9]+\]$} $name -> bus
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "pin table: FAIL: $name has [llength $bpins] pins, expected one shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side [side_of $box $die]
  if {$side eq "inside"} {
    puts "pin table: FAIL: $name is not on the die edge"
    exit 1
  }
  if {$side in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  }
  set key [list $side $bus]
  dict lappend groups $key $position
  dict set layers $key [[$box getTechLayer] getName]
  dict set directions $key [string tolower [$bterm getIoType]]
  incr count
}
puts "pin table: $count signal pins in [dict size $groups] groups"

# Order the rows by side, then along the edge
set rows {}
foreach key [dict keys $groups] {
  set positions [lsort -real [dict get $groups $key]]
  lappend rows [list [lsearch {west north east south} [lindex $key 0]] [lindex $positions 0] $key $positions]
}
set rows [lsort -index 1 -real $rows]
set rows [lsort -index 0 -integer $rows]

# Write the table
set handle [open $table w]
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle "   :widths: 30 10 8 10 8 34"
puts $handle ""
puts $handle "   * - Port"
puts $handle "     - Direction"
puts $handle "     - Bits"
puts $handle "     - Side"
puts $handle "     - Layer"
puts $handle "     - Position (um)"
foreach row $rows {
  lassign $row order first key positions
  lassign $key side bus
  set bits [llength $positions]
  set axis [expr {$side in {west east} ? "y" : "x"}]
  if {$bits == 1} {
    set span [format "%s = %.3f" $axis $first]
  } else {
    set span [format "%s = %.3f to %.3f" $axis $first [lindex $positions end]]
  }
  puts $handle "   * - ``$bus``"
  puts $handle "     - [dict get $directions $key]"
  puts $handle "     - $bits"
  puts $handle "     - $side"
  puts $handle "     - [dict get $layers $key]"
  puts $handle "     - $span"
}
close $handle
puts "pin table: [llength $rows] rows written to $table"

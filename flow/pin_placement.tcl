# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set core [$block getCoreArea]

# Collect the port names of each side
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 940 "pin placement: no port matches $patterns"
  }
  return $names
}
set west [ports_matching {s_pix_*}]
set east [ports_matching {m_pay_* m_hdr_*}]
set south [ports_matching {s_axil_* scan_* test_mode ctl_phase}]
set corner [ports_matching {clk rst_n}]

# Keep pins off the edges that macros stand flush against, since a pin there
# could only be reached around the macro
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $::env(FBC_HALO)}]
  set x1 [expr {double([$box xMax]) / $dbu + $::env(FBC_HALO)}]
  set y0 [expr {double([$box yMin]) / $dbu - $::env(FBC_HALO)}]
  set y1 [expr {double([$box yMax]) / $dbu + $::env(FBC_HALO)}]
  if {[$box xMax] == [$core xMax]} {
    lappend excluded -exclude [format "right:%.2f-%.2f" $y0 $y1]
  }
  if {[$box yMax] == [$core yMax]} {
    lappend excluded -exclude [format "top:%.2f-%.2f" $x0 $x1]
  }
  if {[$box yMin] == [$core yMin]} {
    lappend excluded -exclude [format "bottom:%.2f-%.2f" $x0 $x1]
  }
}

# Streams on the west and east edges, control and scan on the west third of
# the south edge beside the control logic, clock and reset at the northwest
# corner
set south_end [expr {$die_width / 3.0}]
set corner_end 8.0
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region [format "bottom:0-%.2f" $south_end]
set_io_pin_constraint -pin_names $corner -region [format "top:0-%.2f" $corner_end]
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south, [llength $corner] northwest; $excluded"

# Flow checks

# Fail on any warning while reading the SDC, such as an object that matches
# nothing. The flow's own read prints those as warnings only, so the file is
# read again here with its messages captured. Every command in it sets or
# replaces a value, so a second read changes nothing.
proc check_constraint_objects {sdc_file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 901 "reading $sdc_file failed: $message"
  }
  set misses [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
  if {[llength $misses]} {
    utl::error FLW 902 "reading $sdc_file gave warnings:\n[join $misses \n]"
  }
  puts "constraints: $sdc_file read without warnings"
}

# Fail on unconstrained endpoints, unclocked registers, loops and the like
proc check_timing_setup {stage} {
  sta::redirect_string_begin
  check_setup -verbose
  set log [string trim [sta::redirect_string_end]]
  if {$log ne ""} {
    puts $log
    utl::error FLW 903 "check_setup found problems after $stage"
  }
  puts "constraints: check_setup is clean after $stage"
}

# Fail on a macro outside the core, off the manufacturing grid, not fixed, or
# overlapping another macro's body
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 950 "$name is [$inst getPlacementStatus], not fixed, after $stage"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 951 "$name lies outside the core after $stage"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 952 "$name is off the manufacturing grid after $stage"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 953 "$name overlaps $other after $stage"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$count == 0} {
    utl::error FLW 954 "no macro found after $stage"
  }
  puts "macros: $count macros fixed, inside the core, on grid and apart after $stage"
}

# Scan chain order by clock arrival

set block [ord::get_db_block]

proc fbc_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Give the scan inputs and scan_out ports that a net reaches through buffers
# and inverters, each as {kind object load inverted}, where load is the iterm
# or bterm on the net that leads to it
proc fbc_scan_sinks {net} {
  set sinks {}
  set queue [list [list $net "" 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current via inverted
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] [expr {$via eq "" ? $bterm : $via}] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst [expr {$via eq "" ? $iterm : $via}] $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$via eq "" ? $iterm : $via}] \
              [expr {$inverted ^ [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return $sinks
}

# Give the load to move onto a new last flop: the port itself, or the input
# of the buffer chain that drives only the port. A buffer whose output also
# feeds logic stays where it is, with its loads.
proc fbc_port_tail {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![fbc_is_buffer [$driver getInst]]} {
      return $load
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
}

# List the source of every input pin of a cell other than a buffer, and of
# every output port, by name, leaving out the scan inputs and scan outputs.
# The source is the first driver that is not a buffer, so that a buffer moved
# from one driver to another shows at the pins behind it.
proc fbc_functional_drivers {} {
  set sources {}
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set source [fbc_source $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && ![fbc_is_buffer [$iterm getInst]]} {
        dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $source
      }
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        dict set drivers [$bterm getName] $source
      }
    }
  }
  return $drivers
}

proc fbc_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![fbc_is_buffer $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "[$inst getName]/A"
    }
  }
}

# Return 1 when a flop's D comes from an input port through buffers only
proc fbc_samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![fbc_is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [string match -nocase *sync* [$inst getName]]
}

proc fbc_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Map the timer's flop names to database instances
set flop_names {}
foreach pin [all_registers -clock_pins] {
  dict set flop_names [sta::sta_to_db_inst [$pin instance]] [get_full_name [$pin instance]]
}

# Trace the chains as stitched
set chains {}
for {set index 0} {$index < $::env(FBC_SCAN_CHAINS)} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 961 "scan order: scan_in\[$index\] is missing or open"
  }
  set net [$bterm getNet]
  set flops {}
  set head ""
  while {1} {
    set sinks [fbc_scan_sinks $net]
    if {[llength $sinks] != 1} {
      utl::error FLW 962 "scan order: chain $index has [llength $sinks] successors after [llength $flops] flops"
    }
    lassign [lindex $sinks 0] kind target load inverted
    if {$inverted} {
      utl::error FLW 960 "scan order: chain $index inverts between flops after [llength $flops] flops"
    }
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        utl::error FLW 963 "scan order: chain $index ends on $target"
      }
      set tail [fbc_port_tail [$block findBTerm $target]]
      break
    }
    if {$head eq ""} {
      set head [[$target findITerm SI] getNet]
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
  lappend chains [list $index $flops $head $tail]
}

# Sum a chain's stitch length in um
proc fbc_stitch_length {flops} {
  set total 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    incr total [fbc_distance $first $second]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Give each flop's leaf: the instance that drives its clock pin
proc fbc_leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# Keep every functional connection as it is
set functional [fbc_functional_drivers]

# Order each chain and stitch it again. The chains were stitched by location
# before the tree existed, so neighbours often sit on leaf nets whose clocks
# arrive tens of ps apart, and each shift step whose capturing flop is
# clocked later than its launching flop needs hold buffers. Each chain keeps
# its flops, ports and length, and is stitched so that clock arrivals fall
# along it. Its first and last flops are port registers on scan_in and
# scan_out, so they are picked near their clock's mean arrival to stay
# inside the port window. The arrivals come from a session of the slow
# corner alone (::fbc_scan_arrivals and ::fbc_scan_means).
set window $::env(FBC_PORT_WINDOW)
set tolerance $::env(FBC_SCAN_TOLERANCE)
set report [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $report "chain  flops  leaves  climbs  largest_climb_ps  stitch_um_before  stitch_um_after  first  last"
set total_before 0.0
set total_after 0.0
set total_climbs 0
set released {}
foreach chain $chains {
  lassign $chain index flops head tail

  # Arrival and offset from the mean of each flop
  set arrival {}
  set offset {}
  foreach inst $flops {
    set name [dict get $flop_names $inst]
    if {![dict exists $::fbc_scan_arrivals $name]} {
      utl::error FLW 964 "scan order: no clock arrival measured for $name"
    }
    lassign [dict get $::fbc_scan_arrivals $name] clock time
    dict set arrival $inst $time
    dict set offset $inst [expr {$time - [dict get $::fbc_scan_means $clock]}]
  }

  # Pick the first flop among those no later than a quarter window past the
  # mean, and the last among those no earlier than three quarters of it
  # before the mean, as late and as early as allowed
  set first ""
  set last ""
  foreach inst $flops {
    set away [dict get $offset $inst]
    if {$away <= $window / 4.0 && ($first eq "" || [dict get $arrival $inst] > [dict get $arrival $first])} {
      set first $inst
    }
  }
  foreach inst $flops {
    set away [dict get $offset $inst]
    if {$inst ne $first && $away >= -0.75 * $window && ![fbc_samples_port $inst] &&
        ($last eq "" || [dict get $arrival $inst] < [dict get $arrival $last])} {
      set last $inst
    }
  }
  if {$first eq "" || $last eq ""} {
    utl::error FLW 965 "scan order: chain $index has no flop near its clock's mean to start or end on"
  }

  # Group the rest by leaf. Walk the leaves from the latest, each time to the
  # nearest leaf whose mean arrival is within the tolerance of the latest
  # left, and each leaf from the flop nearest the one before. The tolerance
  # keeps the stitches short: taken strictly latest first, they grew by a
  # quarter and 29 scan outputs needed slew buffers.
  set leaves {}
  foreach inst $flops {
    if {$inst ne $first && $inst ne $last} {
      dict lappend leaves [fbc_leaf $inst] $inst
    }
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $arrival $inst]}]
    }
    lappend groups [list [expr {$sum / [llength $members]}] $members]
  }
  set order [list $first]
  while {[llength $groups]} {
    set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 0}]]
    set previous [lindex $order end]
    set chosen -1
    set chosen_distance 0
    for {set position 0} {$position < [llength $groups]} {incr position} {
      lassign [lindex $groups $position] mean members
      if {$mean < $latest - $tolerance} {
        continue
      }
      set distance [tcl::mathfunc::min {*}[lmap inst $members {fbc_distance $previous $inst}]]
      if {$chosen < 0 || $distance < $chosen_distance} {
        set chosen $position
        set chosen_distance $distance
      }
    }
    set members [lindex $groups $chosen 1]
    set groups [lreplace $groups $chosen $chosen]
    while {[llength $members]} {
      set previous [lindex $order end]
      set best 0
      set best_distance [fbc_distance $previous [lindex $members 0]]
      for {set position 1} {$position < [llength $members]} {incr position} {
        set distance [fbc_distance $previous [lindex $members $position]]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      lappend order [lindex $members $best]
      set members [lreplace $members $best $best]
    }
  }
  lappend order $last
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 966 "scan order: chain $index would change from [llength $flops] to [llength $order] flops"
  }

  # Count the steps whose capturing flop is clocked later
  set climbs 0
  set largest 0.0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set step [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
    if {$step > 0.5} {
      incr climbs
      set largest [expr {max($largest, $step)}]
    }
  }

  # Stitch: the head net to the first SI, each QN to the next SI, and the
  # last QN to the load that leads to scan_out
  set previous $head
  foreach inst $order {
    lappend released [[$inst findITerm SI] getNet]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail connect $previous

  set before [fbc_stitch_length $flops]
  set after [fbc_stitch_length $order]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
  incr total_climbs $climbs
  puts $report [format "%5d  %5d  %6d  %6d  %16.1f  %16.0f  %15.0f  %s  %s" $index [llength $order] [dict size $leaves] \
    $climbs $largest $before $after [$first getName] [$last getName]]
}

# Remove buffers that only fed a scan input of the old order
set removed 0
while {[llength $released]} {
  set released [lassign $released net]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![fbc_is_buffer [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend released $input
  }
}
# Check that no pin but the scan inputs and scan outputs changed its source
set moved {}
dict for {pin source} [fbc_functional_drivers] {
  if {[dict exists $functional $pin] && [dict get $functional $pin] ne $source} {
    lappend moved "$pin from [dict get $functional $pin] to $source"
  }
}
if {[llength $moved]} {
  utl::error FLW 967 "scan order: [llength $moved] functional inputs changed driver, first: [lindex $moved 0]"
}

puts $report [format "total: %d climbs, stitch length %.0f um before and %.0f um after, %d unloaded buffers removed" \
  $total_climbs $total_before $total_after $removed]
close $report
puts [format "scan order: %d chains stitched by clock arrival, %d climbing steps, stitch length %.0f um before and %.0f um after, %d unloaded buffers removed" \
  [llength $chains] $total_climbs $total_before $total_after $removed]

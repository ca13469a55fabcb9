# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(FBC_SCAN_CHAINS)

# Collect the scan flops at their first placed locations
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 930 "scan: $flop_count scan flops for $chain_count chains"
}

# Split a list into parts whose lengths differ by one at most
proc split_even {items parts} {
  set result {}
  set start 0
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $count / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# A flop whose D comes straight from an input port samples the outside world,
# as a synchroniser's first stage does, so no chain may end on it
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return [string match -nocase *sync* [$inst getName]]
}

# Group the flops by location: four columns west to east, each cut into four
# rows south to north, so that every chain covers one sixteenth of the flops
set side [expr {int(sqrt($chain_count))}]
if {$side * $side != $chain_count} {
  utl::error FLW 931 "scan: $chain_count chains is not a square number of regions"
}
set groups {}
foreach column [split_even [lsort -integer -index 1 $flops] $side] {
  foreach row [split_even [lsort -integer -index 2 $column] $side] {
    lappend groups $row
  }
}

# Order each group as a U: north along its west half, back south along its
# east half, so that both ends of a chain lie at its southern end
set chains {}
foreach group $groups {
  set by_x [lsort -integer -index 1 $group]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }

  # Move the last flop that samples no port to the end of the chain
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [samples_port [lindex $order $tail]]} {
    incr tail -1
  }
  if {$tail < 0} {
    utl::error FLW 932 "scan: a chain holds only flops that sample ports"
  }
  set last [lindex $order $tail]
  set order [concat [lreplace $order $tail $tail] [list $last]]
  lappend chains $order
}

# Return the net on a port, creating one for a port that drives nothing yet
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch: scan_in[i] to the first flop, QN to the next SI, the last QN to
# scan_out[i]. SDFH has QN only, so the data inverts at every stage.
set scan_enable [port_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Move scan_out[i] from its tie cell to the chain's last QN
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 934 "scan: no port scan_out\[$index\]"
  }
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "$index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "scan: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

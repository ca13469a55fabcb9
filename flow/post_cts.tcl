# Clock tree completion and timing repair

source $::env(FBC_FLOW_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]

# Find the leaf nets of the tree below a net, those that drive a register.
# Every buffer on a clock net is a tree buffer at this point.
proc fbc_tree_leaves {net} {
  set leaves {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[fbc_tree_leaves [$output getNet]]
        }
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      set drives_sink 1
    }
  }
  if {$drives_sink} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM clock pin on the leaf of its former net's tree whose driver
# is nearest, so that the macro is clocked with the registers beside it
foreach entry $::fbc_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance 1e30
  foreach leaf [lsort -unique [fbc_tree_leaves $root]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no leaf of $net_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "clock tree: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Drive the tree from a buffer at the clk pin in the northwest corner. The
# tree builder puts its root buffer amid the registers, and the port's
# BUFx2 then drives the long wire to it.
set micron [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$pin_box xMin], [$core xMin]) / double($micron)}]
set root_y [expr {min([$pin_box yMin], [$core yMax]) / double($micron) - 1.0}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FBC_CLOCK_ROOT_BUFFER)] clock_root]
set port_net [$block findNet clk]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {round($root_x * $micron)}] [expr {round($root_y * $micron)}]
$root setPlacementStatus PLACED
puts [format "clock tree: root buffer at (%.1f, %.1f)" $root_x $root_y]

# Read the constraints again now that the tree is built, so that the port
# budgets count from the mean clock arrival
set ::clock_tree_built 1
set directory [pwd]
cd [file dirname [file dirname $::env(FBC_SDC_FILE)]]
read_sdc $::env(FBC_SDC_FILE)
cd $directory
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
proc fbc_report_clocks {label} {
  set sinks [fbc_clock_sinks]
  set ports [fbc_port_registers]
  foreach key [lsort [dict keys $sinks]] {
    lassign $key clock corner
    set entries [dict get $sinks $key]
    set mean [fbc_flop_mean $entries]
    set latencies {}
    set worst 0.0
    foreach entry $entries {
      lassign $entry pin kind middle
      if {$kind eq "gate"} {
        continue
      }
      lappend latencies $middle
      if {$kind eq "flop" && [dict exists $ports [get_full_name [$pin instance]]]} {
        if {abs($middle - $mean) > abs($worst)} {
          set worst [expr {$middle - $mean}]
        }
      }
    }
    puts [format "clock tree %s: %s at %s: %d sinks, insertion %.1f ps, skew %.1f ps, mean %.1f ps, worst port register %+.1f ps" \
      $label $clock $corner [llength $latencies] [tcl::mathfunc::max {*}$latencies] \
      [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}] $mean $worst]
  }
}
fbc_report_clocks "as built"

# Give a clock's mean flop arrival at the slow corner
proc fbc_slow_mean {sinks clock} {
  return [fbc_flop_mean [dict get $sinks "$clock slow"]]
}

# Shorten the chain of delay buffers ahead of the divider's clock gate. The
# tree builder's latency balancing finds no path from clk to the registers of
# the generated ctl_clk, so it delays the gate by hundreds of ps. Buffers next
# to the gate are removed until ctl_clk's mean arrival is no later than
# clk's.
set gate [[lindex [get_property [get_clocks ctl_clk] sources] 0] instance]
set gate_clock [[sta::sta_to_db_inst $gate] findITerm CLK]
set chain {}
set net [$gate_clock getNet]
while {[llength [$net getITerms]] == 2} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match delaybuf* [$driver getName]]} {
    break
  }
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
proc fbc_slow_arrival {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return [lindex [dict get [fbc_sink_arrivals $pin] "clk slow"] 0]
    }
  }
  error "no pin $port on [get_full_name $inst]"
}
proc fbc_remove_delay {gate_clock buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $gate_clock disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $gate_clock connect $input
}

# Remove at once as many as the excess covers at the chain's own delay per
# buffer, then one at a time
set sinks [fbc_clock_sinks]
set excess [expr {[fbc_slow_mean $sinks ctl_clk] - [fbc_slow_mean $sinks clk]}]
set removed 0
if {$excess > 0 && [llength $chain]} {
  set first [get_cells [[lindex $chain end] getName]]
  set per_buffer [expr {([fbc_slow_arrival $gate CLK] - [fbc_slow_arrival $first A]) / [llength $chain]}]
  set count [expr {min([llength $chain], int($excess / $per_buffer))}]
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    fbc_remove_delay $gate_clock $buffer
  }
  set chain [lrange $chain $count end]
  set removed $count
  estimate_parasitics -placement
  set sinks [fbc_clock_sinks]
}
while {[llength $chain] && [fbc_slow_mean $sinks ctl_clk] > [fbc_slow_mean $sinks clk]} {
  set chain [lassign $chain buffer]
  fbc_remove_delay $gate_clock $buffer
  incr removed
  estimate_parasitics -placement
  set sinks [fbc_clock_sinks]
}
puts [format "clock tree: %d delay buffers taken from ahead of the divider's gate, ctl_clk mean %.1f ps, clk mean %.1f ps" \
  $removed [fbc_slow_mean $sinks ctl_clk] [fbc_slow_mean $sinks clk]]

# Delay each port register that sits more than FBC_PORT_WINDOW ps ahead of
# its clock's mean by one buffer on its clock pin, one leaf net at a time.
# The tree builder balances all sinks alike and ignores latency set on pins.
set window $::env(FBC_PORT_WINDOW)
set ports [fbc_port_registers]
set early {}
foreach clock {clk ctl_clk} {
  set entries [dict get $sinks "$clock slow"]
  set mean [fbc_flop_mean $entries]
  foreach entry $entries {
    lassign $entry pin kind middle
    if {$kind eq "flop" && $middle < $mean - $window &&
        [dict exists $ports [get_full_name [$pin instance]]]} {
      dict lappend early [$pin net] $pin
    }
  }
}

# Name each buffer, since insert_buffer crashes when it makes up a name
set delays 0
dict for {net pins} $early {
  set name port_delay_[incr delays]
  insert_buffer -buffer_cell $::env(FBC_DELAY_CELL) -net $net -load_pins $pins \
    -buffer_name $name -net_name ${name}_net
}
puts "clock tree: delayed [llength [concat {*}[dict values $early]]] port registers on [dict size $early] leaf nets"
estimate_parasitics -placement
fbc_report_clocks "with port registers balanced"

# Repair setup at the slow corner and hold at the fast one. The hold margin
# is derived in the flow settings.
set ::env(HOLD_SLACK_MARGIN) $::env(FBC_HOLD_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Give the trunk nets, those that drive tree buffers or clock gates, double
# width and spacing; leaf nets keep the default rule to spare the tracks
# beside the registers
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunks 0
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([string match clkbuf* [$inst getName]] ||
        ([string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"))} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
      break
    }
  }
}
puts "clock tree: double width and spacing on $trunks trunk nets"

# Report the tree and the timing after repair
fbc_report_clocks "after repair"
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
set summary [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts $summary [format "worst %s slack at %s: %.1f ps" $side $corner $slack]
    puts [format "clock tree: worst %s slack at %s: %.1f ps" $side $corner $slack]
  }
}
close $summary
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

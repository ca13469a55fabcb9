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

# Clock each SRAM from a buffer of its own beside its pins, driven by the
# net that drives the nearest leaf buffer of its former net's tree, so that
# the macro is clocked with the registers beside it. Put on a leaf net, the
# macro's pin load would make that leaf's registers late.
set macros {}
foreach entry $::fbc_macro_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend macros $inst_name $pin_name
  dict set roots $inst_name $net_name
}
set count 0
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set iterms {}
  foreach pin_name $pin_names {
    lappend iterms [$inst findITerm $pin_name]
  }
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf [lsort -unique [fbc_tree_leaves [$block findNet [dict get $roots $inst_name]]]] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no leaf buffer found for $inst_name"
  }
  set name macro_clock_[incr count]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s clocked by %s beside %s, %.1f um from the pins" $inst_name $name [$best getName] \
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

# Keep every register within FBC_CLOCK_LEAF_REACH um of the buffer that
# drives its leaf net, since a long leaf wire breaks the clock slew limit.
# The tree builder can hang a few distant registers on a leaf of a small
# gated tree. Each such register moves to the nearest leaf net of the same
# clock source whose buffer is within reach. Those left are grouped, each
# group within half the reach of its first register, and driven by a chain
# of tree buffers from the net above their leaf buffer: one at the group's
# centre and the others evenly on the way, no link longer than the reach.
#
# The net at the top of a net's chain of tree buffers: a clock gate's
# output, the root or a port
proc fbc_clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc fbc_is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc fbc_is_register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![string match BUF* [$master getName]] &&
                ![string match ICG* [$master getName]] && ![$master isBlock]}]
}
set leaf_reach [expr {$::env(FBC_CLOCK_LEAF_REACH) * $micron}]
set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![fbc_is_tree_buffer [$driver getInst]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[fbc_is_register_sink $iterm]} {
      lassign [[$driver getInst] getLocation] x y
      dict set leaf_nets [$net getName] [list [fbc_clock_source $net] $x $y]
      break
    }
  }
}
set farthest 0
set far {}
dict for {name entry} $leaf_nets {
  lassign $entry source x y
  foreach iterm [[$block findNet $name] getITerms] {
    if {![fbc_is_register_sink $iterm]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $leaf_reach} {
      lappend far [list $iterm $name $source $sink_x $sink_y]
    }
  }
}
set moved 0
set stranded {}
foreach entry $far {
  lassign $entry iterm name source sink_x sink_y
  set best ""
  set best_distance $leaf_reach
  dict for {leaf values} $leaf_nets {
    lassign $values leaf_source leaf_x leaf_y
    set distance [expr {abs($leaf_x - $sink_x) + abs($leaf_y - $sink_y)}]
    if {$leaf_source eq $source && $leaf ne $name && $distance <= $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    dict lappend stranded $name [list $iterm $sink_x $sink_y]
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet $best]
  incr moved
}
set added 0
set rehung 0
dict for {name sinks} $stranded {
  set leaf_driver [[[$block findNet $name] getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set parent_driver [$parent getFirstOutput]
  if {$parent_driver eq "NULL"} {
    set parent_driver [$leaf_driver findITerm A]
  }
  lassign [[$parent_driver getInst] getLocation] parent_x parent_y
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink iterm sink_x sink_y
      if {abs($sink_x - $first_x) + abs($sink_y - $first_y) <= $leaf_reach / 2} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set centre_x 0.0
    set centre_y 0.0
    foreach sink $group {
      set centre_x [expr {$centre_x + [lindex $sink 1] / double([llength $group])}]
      set centre_y [expr {$centre_y + [lindex $sink 2] / double([llength $group])}]
    }
    set span [expr {abs($centre_x - $parent_x) + abs($centre_y - $parent_y)}]
    set links [expr {max(1, int(ceil($span / $leaf_reach)))}]
    set net $parent
    for {set link 1} {$link <= $links} {incr link} {
      set name_base clkbuf_reach_[incr added]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FBC_CLOCK_BUFFERS)] $name_base]
      set output [odb::dbNet_create $block ${name_base}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {round($parent_x + ($centre_x - $parent_x) * $link / $links)}] \
        [expr {round($parent_y + ($centre_y - $parent_y) * $link / $links)}]
      $buffer setPlacementStatus PLACED
      set net $output
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
      incr rehung
    }
  }
}
puts [format "clock tree: farthest register %.1f um from its leaf buffer, %d beyond %s um: %d moved to a nearer leaf of the same source, %d on %d new tree buffers" \
  [expr {$farthest / double($micron)}] [llength $far] $::env(FBC_CLOCK_LEAF_REACH) $moved $rehung $added]

# Read the constraints again now that the tree is built, so that the port
# budgets count from the mean clock arrival. The parasitics come first, as
# in sign-off, because each budget takes its reference register from the
# clock arrivals when it is read.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set directory [pwd]
cd [file dirname [file dirname $::env(FBC_SDC_FILE)]]
read_sdc $::env(FBC_SDC_FILE)
cd $directory
set_propagated_clock [all_clocks]

# Measure the tree in a session of the slow corner alone, as sign-off does.
# With both corners loaded, arrivals behind the clock gates and on ctl_clk
# come out up to 25 ps off. Gives a dict of each clock's mean and each port
# register's offset from it.
proc fbc_measure {label} {
  set scratch $::env(RESULTS_DIR)/4_1_cts_measure
  write_db $scratch.odb
  set environment [list FBC_PROJECT=[file dirname [file dirname $::env(FBC_SDC_FILE)]] \
    FBC_DATABASE=$scratch.odb FBC_KIT=$::env(PLATFORM_DIR) FBC_CORNER=slow \
    FBC_LIBS=$::env(SLOW_LIB_FILES) FBC_CLOCK_LAYER=$::env(FBC_CLOCK_LAYER) \
    "FBC_CLOCK_LIMITS=--insertion clk=350 --insertion ctl_clk=420 --skew 80 --port-window 25" \
    FBC_REPORT=$scratch.rpt FBC_DETAIL=$scratch.txt]
  file delete $scratch.txt
  catch {exec env {*}$environment openroad -no_splash -exit $::env(FBC_FLOW_DIR)/clock_report.tcl \
    > $scratch.log 2>@1}
  if {![file exists $scratch.txt]} {
    utl::error FLW 974 "the clock measurement failed, see $scratch.log"
  }
  set handle [open $scratch.log]
  foreach line [split [read $handle] \n] {
    if {[regexp {^clocks: (clk|ctl_clk) at} $line]} {
      puts "clock tree $label: [string range $line 8 end]"
    }
  }
  close $handle
  set result {}
  set handle [open $scratch.txt]
  foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
      mean { dict set result mean [lindex $line 1] [lindex $line 2] }
      port { dict set result port [lindex $line 2] [list [lindex $line 1] [lindex $line 3]] }
      sink { dict set result sink [lindex $line 2] [list [lindex $line 1] [lindex $line 3]] }
    }
  }
  close $handle
  file delete $scratch.odb
  return $result
}
set measured [fbc_measure "as built"]

# Shorten the chain of delay buffers ahead of the divider's clock gate. The
# tree builder's latency balancing finds no path from clk to the registers of
# the generated ctl_clk, so it delays the gate by hundreds of ps. Buffers next
# to the gate are removed until ctl_clk's mean arrival is that of clk, at
# the chain's own delay per buffer.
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
  sta::worst_slack_cmd max
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return [lindex [dict get [fbc_sink_arrivals $pin] "clk slow"] 0]
    }
  }
  error "no pin $port on [get_full_name $inst]"
}
set excess [expr {[dict get $measured mean ctl_clk] - [dict get $measured mean clk]}]
set upstream [expr {[llength $chain] ? [lindex $chain end] : [[$net getFirstOutput] getInst]}]
set per_buffer [expr {([fbc_slow_arrival $gate CLK] - [fbc_slow_arrival [get_cells [$upstream getName]] A]) / max(1, [llength $chain])}]
set steps [expr {max(0, round($excess / $per_buffer))}]
set count 0
set lifted 0
for {set step 0} {$step < $steps} {incr step} {
  set driver [[[$gate_clock getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set input [[$driver findITerm A] getNet]
  $gate_clock disconnect
  if {[llength $chain] && $driver eq [lindex $chain 0]} {
    # Remove the chain's buffer next to the gate
    set chain [lrange $chain 1 end]
    set output [[$driver findITerm Y] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    incr count
  } else {
    # Past the chain, move the gate up to the net above its driver
    incr lifted
  }
  $gate_clock connect $input
}
puts [format "clock tree: ctl_clk %.1f ps after clk, %d delay buffers taken from ahead of the divider's gate, gate moved up %d levels" \
  $excess $count $lifted]
estimate_parasitics -placement
set measured [fbc_measure "divider balanced"]

# Move each port register more than FBC_PORT_LATE ps behind its clock's
# mean onto the nearest leaf net of the same source whose registers are on
# average at least 5 ps inside that limit, at most five a leaf. Routing made the late
# ones about 5 ps later still in release 1.1 (runs/release_1_2.rst), and
# stronger leaf buffers made them later, as the heavier input loaded the
# trunk above them.
set late_limit $::env(FBC_PORT_LATE)
set reach [expr {$::env(FBC_PORT_REACH) * $micron}]
set offsets {}
dict for {name entry} [dict get $measured sink] {
  lassign $entry clock arrival
  dict set offsets $name [expr {$arrival - [dict get $measured mean $clock]}]
}
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [$driver getInst] eq [$block findInst clock_root] ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[$iterm isInputSignal] && [dict exists $offsets $name]} {
      set total [expr {$total + [dict get $offsets $name]}]
      incr count
    }
  }
  if {$count} {
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list [fbc_clock_source $net] [expr {$total / $count}] $x $y 0]
  }
}
set moved 0
set stuck 0
dict for {name entry} [dict get $measured port] {
  lassign $entry clock offset
  if {$offset <= $late_limit} {
    continue
  }
  set clock_pin [[dict get $instances $name] findITerm CLK]
  set source [fbc_clock_source [$clock_pin getNet]]
  lassign [[dict get $instances $name] getLocation] x y
  set best ""
  set best_distance $reach
  dict for {leaf values} $leaves {
    lassign $values leaf_source mean leaf_x leaf_y added
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_source eq $source && $mean <= $late_limit - 5 && $mean >= -$late_limit && $added < 5 &&
        $distance <= $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    incr stuck
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  dict set leaves $best [lreplace [dict get $leaves $best] 4 4 [expr {[lindex [dict get $leaves $best] 4] + 1}]]
  incr moved
}
puts "clock tree: $moved port registers more than $late_limit ps late moved to earlier leaf nets, $stuck with none in reach"
estimate_parasitics -placement
set measured [fbc_measure "late port registers moved"]

# Stitch the scan chains again by clock arrival
set ::fbc_scan_arrivals [dict get $measured sink]
set ::fbc_scan_means [dict get $measured mean]
source $::env(FBC_FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one. The hold margin
# is derived in the flow settings.
set ::env(HOLD_SLACK_MARGIN) $::env(FBC_HOLD_MARGIN)
repair_timing_helper -setup
source $::env(FBC_FLOW_DIR)/hold_exclusion.tcl

# Free the delay cells for the hold repair only. They give two to three
# times a BUFx2's delay for its area, and are kept out of every other repair.
set hold_cells [get_lib_cells [lmap {cell fast slow} $::env(FBC_HOLD_CELLS) {set cell}]]
unset_dont_use $hold_cells
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) [expr {$::env(FBC_SETUP_FLOOR) + $::env(FBC_SETUP_ALLOWANCE)}]
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $setup_margin
set_dont_use $hold_cells
unset_path_exceptions -hold -to $::fbc_control_registers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Give the trunk nets, those that drive tree buffers or clock gates, double
# spacing; leaf nets keep the default rule to spare the tracks beside the
# registers. The width stays at the minimum because M4 to M7 allow only the
# widths of their LEF58_WIDTHTABLE, in which double width is missing: the
# router marked such wires as rect-only and width violations by thousands.
create_ndr -name clock_trunk -spacing {*2}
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
puts "clock tree: double spacing on $trunks trunk nets"

estimate_parasitics -placement

# Delay the port registers that are more than FBC_PORT_WINDOW ps ahead of
# their clock's mean, once the repair's buffers are placed, by a buffer on
# their clock pins, one leaf net at a time. The tree builder balances all
# sinks alike and ignores latency set on pins.
set measured [fbc_measure "after repair"]
set window $::env(FBC_PORT_WINDOW)
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set early {}
dict for {name entry} [dict get $measured port] {
  lassign $entry clock offset
  set pin [dict get $clock_pins $name]
  if {$offset < -$window} {
    dict lappend early [$pin net] $pin
  }
}

# Name each buffer, since insert_buffer crashes when it makes up a name
set delays 0
dict for {net pins} $early {
  set name port_delay_[incr delays]
  insert_buffer -buffer_cell $::env(FBC_DELAY_CELL) -net $net -load_pins $pins \
    -buffer_name $name -net_name ${name}_net
}
puts "clock tree: delayed [llength [concat {*}[dict values $early]]] early port registers on [dict size $early] leaf nets"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing
fbc_measure "with port registers balanced"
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

# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FBC_FLOW_DIR)/hold_cells.tcl
set block [ord::get_db_block]
set margin $::env(FBC_ECO_HOLD_MARGIN)
set scratch $::env(RESULTS_DIR)/5_4_eco_scratch

# Extract the routed wires in a session of their own, from a copy of the
# layout. Extraction drops the router's patches from the wires it reads,
# and a detailed route of this session after it stopped with a crash.
proc eco_extract {} {
  set scratch $::env(RESULTS_DIR)/5_4_eco_scratch
  write_db $scratch.odb
  set extraction [open $scratch.tcl w]
  puts $extraction "read_db $scratch.odb"
  puts $extraction "define_process_corner -ext_model_index 0 X"
  puts $extraction "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $extraction "write_spef $scratch.spef"
  close $extraction
  file delete $scratch.spef
  catch {exec openroad -no_splash -exit -threads $::env(NUM_CORES) $scratch.tcl > $scratch.log 2>@1}
  if {![file exists $scratch.spef]} {
    utl::error FLW 972 "the extraction for the ECO failed, see $scratch.log"
  }
}

# Measure each mode at each corner in a session of its own, the four side by
# side, since with both corners loaded the arrivals on ctl_clk come out up
# to 90 ps off. Shift has scan_en free, so it also times the shift paths and
# the scan enable tree. Gives the worse of the modes for each endpoint below
# its bound: hold at the fast corner and setup at the slow one.
proc eco_measure {hold_bound setup_bound} {
  set commands {}
  foreach constraints $::env(FBC_ECO_CONSTRAINTS) {
    set mode [file rootname [file tail $constraints]]
    foreach {corner libraries bound} [list fast $::env(FAST_LIB_FILES) $hold_bound slow $::env(SLOW_LIB_FILES) $setup_bound] {
      set name $::env(RESULTS_DIR)/5_4_eco_${mode}_$corner
      file delete $name.txt
      set environment [list FBC_PROJECT=[file dirname [file dirname $::env(FBC_SDC_FILE)]] \
        FBC_DATABASE=$::env(RESULTS_DIR)/5_4_eco_scratch.odb FBC_SPEF=$::env(RESULTS_DIR)/5_4_eco_scratch.spef \
        FBC_KIT=$::env(PLATFORM_DIR) FBC_CORNER=$corner FBC_MODE=$mode "FBC_LIBS=$libraries" \
        FBC_CLOCK_LAYER=$::env(FBC_CLOCK_LAYER) FBC_REPORT=$name.rpt FBC_DETAIL=$name.txt \
        FBC_DETAIL_BELOW=$bound]
      lappend commands "env [join [lmap item $environment {format '%s' $item}]] openroad -no_splash -exit $::env(FBC_FLOW_DIR)/timing_report.tcl > $name.log 2>&1 &"
    }
  }
  catch {exec sh -c "[join $commands \n]\nwait"}
  set worst {min {} max {}}
  foreach constraints $::env(FBC_ECO_CONSTRAINTS) {
    set mode [file rootname [file tail $constraints]]
    foreach {corner side} {fast min slow max} {
      set name $::env(RESULTS_DIR)/5_4_eco_${mode}_$corner
      if {![file exists $name.txt]} {
        utl::error FLW 970 "the timing measurement of $mode at $corner failed, see $name.log"
      }
      set handle [open $name.txt]
      foreach line [split [read $handle] \n] {
        if {[llength $line] == 3 && [lindex $line 0] eq $side} {
          lassign $line side_read pin slack
          if {![dict exists $worst $side $pin] || $slack < [dict get $worst $side $pin]} {
            dict set worst $side $pin $slack
          }
        }
      }
      close $handle
    }
  }
  return [list [dict get $worst min] [dict get $worst max]]
}

# Find a pin by the full name that the timer prints. Flat instance names
# keep escaped brackets and slashes in the database, so sta::find_pin misses
# many of them; the instances are looked up by their printed names instead.
proc fbc_find_pin {name} {
  set split [string last / $name]
  if {$split < 0} {
    return NULL
  }
  set instance [string range $name 0 [expr {$split - 1}]]
  if {![info exists ::eco_instances]} {
    foreach inst [get_cells *] {
      dict set ::eco_instances [get_full_name $inst] $inst
    }
  }
  if {![dict exists $::eco_instances $instance]} {
    return NULL
  }
  return [[dict get $::eco_instances $instance] find_pin [string range $name [expr {$split + 1}] end]]
}

# Swap the driver of each net over its slew limit at the slow corner from
# LVT to SLVT. The two masters have one footprint and one set of pin shapes,
# so nothing moves and no wire changes. The slews are read from the
# extracted parasitics; reading a SPEF only annotates the timer.
proc eco_swap_slews {} {
  set scratch $::env(RESULTS_DIR)/5_4_eco_scratch
  read_spef -corner slow $scratch.spef
  read_spef -corner fast $scratch.spef
  set slews $::env(RESULTS_DIR)/5_4_eco_slews.rpt
  report_check_types -max_slew -violators -no_line_splits -digits 4 > $slews
  set handle [open $slews]
  set drivers {}
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 4 && [string match "*VIOLATED*" $line]} {
      set pin [fbc_find_pin [lindex $line 0]]
      if {$pin ne "NULL"} {
        set driver [[sta::sta_to_db_net [$pin net]] getFirstOutput]
        if {$driver ne "NULL"} {
          dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
  close $handle
  set swapped 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set faster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [$master getName]]]
    if {$faster ne "NULL" && $faster ne $master && [$faster getWidth] == [$master getWidth]} {
      $inst swapMaster $faster
      incr swapped
    }
  }
  puts "eco: [dict size $drivers] drivers of nets over their slew limit, $swapped swapped to SLVT"
  return $swapped
}

# Give the pins of DRT-1231 messages, from the router's message and the log
proc eco_unreachable {message} {
  set text $message
  set log $::env(LOG_DIR)/5_4_eco.log
  if {[file isfile $log]} {
    set handle [open $log]
    append text \n [read $handle]
    close $handle
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Route the nets whose wires were taken off. Should the router stop with
# DRT-1231, the nets of the pins that it names lose their wires too and are
# routed again, for up to three tries.
proc eco_route {round} {
  set block [ord::get_db_block]
  set rerouted {}

  # Lift the trunk rule off the nets that keep their wires while the router
  # runs. The router writes the vias and patches at a trunk's pins at default
  # spacing (TAPER), but a new session reads them under the rule and reports
  # M1 and M2 spacing errors there that it cannot repair.
  set lifted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      dict set lifted [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: round $round, trunk rule lifted from [dict size $lifted] routed nets"

  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                   -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1} message]} {
      break
    }
    set pins [eco_unreachable $message]
    if {$try == 3 || ![llength $pins]} {
      utl::error FLW 973 "the ECO route of round $round stopped in try $try: $message"
    }
    global_route -start_incremental
    foreach name $pins {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 974 "the ECO route stopped on $name, which is not found"
      }
      set net [$iterm getNet]
      lappend rerouted [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $lifted [$net getName]]} {
        $net setNonDefaultRule [dict get $lifted [$net getName]]
        dict unset lifted [$net getName]
      }
    }
    global_route -end_incremental
    puts "eco: round $round, try $try stopped on [llength $pins] pins without access, their nets routed again"
  }

  # Put the trunk rule back
  dict for {name rule} $lifted {
    [$block findNet $name] setNonDefaultRule $rule
  }

  # Count what the router left
  set violations 0
  if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
    close $handle
  }
  puts "eco: round $round routed, [llength [lsort -unique $rerouted]] nets routed again for pins without access, $violations router violations left"
  if {$violations} {
    utl::error FLW 971 "the ECO route of round $round left $violations violations"
  }
}

# Give the hold cells on the setup paths under the floor at the slow corner.
# A hold cell ahead of a fanout delays every long path that shares it, and
# the hold that it gave is repaired again at the endpoints that need it.
proc eco_setup_hold_cells {} {
  set pattern {(^|/)(hold[0-9]+|hold_fix_[0-9]+|eco_hold_[0-9]+)$}
  set cells {}
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $::env(FBC_SETUP_FLOOR) \
                 -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [regexp $pattern [get_full_name $inst]]} {
        dict set cells [[sta::sta_to_db_inst $inst] getName] 1
      }
    }
  }
  return [dict keys $cells]
}

# Measure and repair in rounds: each round measures the routed layout as
# sign-off does and delays every data input below the margin at the fast
# corner, in func or shift, as long as the setup slack at the slow corner
# allows. The next round measures again on the new route.
set rounds $::env(FBC_ECO_ROUNDS)
set inserted 0
set short 0
set unfound 0
set repaired 0
for {set round 1} {1} {incr round} {
  # Swap the slew drivers first, since a faster driver can take hold from
  # the paths behind it
  eco_extract
  if {[eco_swap_slews]} {
    write_db $scratch.odb
  }
  lassign [eco_measure $margin 200] holds setups
  set worst [expr {[dict size $holds] ? [tcl::mathfunc::min {*}[dict values $holds]] : $margin}]
  puts [format "eco: round %d: %d endpoints below %s ps of hold at the fast corner, worst %.1f ps" \
    $round [dict size $holds] $margin $worst]
  set recovered [eco_setup_hold_cells]
  puts "eco: round $round: [llength $recovered] hold cells on setup paths under $::env(FBC_SETUP_FLOOR) ps at the slow corner"
  if {![dict size $holds] && ![llength $recovered]} {
    break
  }
  if {$round > $rounds} {
    puts "eco: [dict size $holds] endpoints left below $margin ps after $rounds rounds, worst [format %.1f $worst] ps"
    set left [open $::env(REPORTS_DIR)/5_4_eco_hold_left.txt w]
    dict for {name slack} $holds {
      puts $left [list $name $slack]
    }
    close $left
    break
  }

  # Insert the delay chains. insert_buffer appends a number to the names it
  # is given, so the new cells are found afterwards as those not there before.
  remove_fillers
  global_route -start_incremental
  set touched {}
  if {[llength $recovered]} {
    set nets {}
    foreach name $recovered {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    remove_buffers {*}$recovered
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend touched $net
      }
    }
    puts "eco: round $round: [llength $recovered] hold cells taken off setup paths"
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  dict for {name slack} $holds {
    set setup [expr {[dict exists $setups $name] ? [dict get $setups $name] : 200.0}]
    lassign [fbc_hold_chain [expr {$margin - $slack}] [expr {$setup - $::env(FBC_SETUP_FLOOR)}]] cells held
    incr short $held
    set pin [fbc_find_pin $name]
    if {$pin eq "NULL"} {
      incr unfound
      continue
    }
    foreach cell $cells {
      set net [$pin net]
      lappend touched [sta::sta_to_db_net $net]
      set buffer eco_hold_[incr inserted]
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
        -buffer_name $buffer -net_name ${buffer}_net
    }
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend buffers [$inst getName]
      lappend touched [[$inst findITerm Y] getNet]
    }
  }
  puts "eco: round $round: [llength $buffers] cells inserted, $short endpoints held back by setup so far, $unfound ports or names not found"
  if {![llength $buffers] && ![llength $recovered]} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    puts "eco: round $round: no endpoint can take a cell, so the repair stops"
    break
  }

  # Place the new cells with every other cell locked, since a cell that
  # moves under its wires leaves spacing violations that the router does not
  # clear. Keep two sites free on each side of a new cell: one that abuts a
  # routed cell can cover the access that the cell's pins were routed from,
  # and the router then stops on those pins (DRT-1231).
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $buffers]} {
    set_placement_padding -instances [get_cells $buffers] -left 2 -right 2
    detailed_placement
    set_placement_padding -instances [get_cells $buffers] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Connect the new cells' supplies, take the wires off the nets whose pins
  # changed, and route them
  global_connect
  foreach net [lsort -unique $touched] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  eco_route $round
  incr repaired
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
puts "eco: $inserted cells in $repaired rounds of repair"

file delete $scratch.odb $scratch.spef $scratch.tcl
write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb

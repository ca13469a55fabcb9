# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set margin $::env(FBC_ECO_HOLD_MARGIN)

# Extract the routed wires in a session of their own, from a copy of the
# layout. Extraction drops the router's patches from the wires it reads,
# and a detailed route of this session after it stopped with a crash.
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

# Measure one mode at one corner in a session of its own, since with both
# corners loaded the arrivals on ctl_clk and behind the clock gates come out
# up to 25 ps off. Gives the endpoints below the bound on the given side.
proc eco_slacks {mode corner libraries side bound} {
  set name $::env(RESULTS_DIR)/5_4_eco_${mode}_$corner
  set environment [list FBC_PROJECT=[file dirname [file dirname $::env(FBC_SDC_FILE)]] \
    FBC_DATABASE=$::env(RESULTS_DIR)/5_4_eco_scratch.odb FBC_SPEF=$::env(RESULTS_DIR)/5_4_eco_scratch.spef \
    FBC_KIT=$::env(PLATFORM_DIR) FBC_CORNER=$corner FBC_MODE=$mode FBC_LIBS=$libraries \
    FBC_CLOCK_LAYER=$::env(FBC_CLOCK_LAYER) FBC_REPORT=$name.rpt FBC_DETAIL=$name.txt \
    FBC_DETAIL_BELOW=$bound]
  file delete $name.txt
  catch {exec env {*}$environment openroad -no_splash -exit $::env(FBC_FLOW_DIR)/timing_report.tcl \
    > $name.log 2>@1}
  if {![file exists $name.txt]} {
    utl::error FLW 970 "the timing measurement of $mode at $corner failed, see $name.log"
  }
  set slacks {}
  set handle [open $name.txt]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3 && [lindex $line 0] eq $side} {
      dict set slacks [lindex $line 1] [lindex $line 2]
    }
  }
  close $handle
  return $slacks
}

# Take the worse of the sign-off modes, func and shift. Shift has scan_en
# free, so it also times the shift paths and the scan enable tree.
proc eco_worst {side corner libraries bound} {
  set worst {}
  foreach constraints $::env(FBC_ECO_CONSTRAINTS) {
    set mode [file rootname [file tail $constraints]]
    dict for {pin slack} [eco_slacks $mode $corner $libraries $side $bound] {
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}
set holds [eco_worst min fast $::env(FAST_LIB_FILES) $margin]
set setups [eco_worst max slow $::env(SLOW_LIB_FILES) 200]
puts "eco: [dict size $holds] endpoints below $margin ps of hold at the fast corner"

# Find a pin by the full name that the timer prints. Flat instance names
# keep escaped brackets and slashes in the database, so sta::find_pin misses
# many of them; the instances are looked up by their printed names instead.
proc fbc_find_pin {instances name} {
  set split [string last / $name]
  if {$split < 0} {
    return NULL
  }
  set instance [string range $name 0 [expr {$split - 1}]]
  if {![dict exists $instances $instance]} {
    return NULL
  }
  return [[dict get $instances $instance] find_pin [string range $name [expr {$split + 1}] end]]
}
set instances {}
foreach inst [get_cells *] {
  dict set instances [get_full_name $inst] $inst
}

# Swap the driver of each net over its slew limit at the slow corner from
# LVT to SLVT. The two masters have one footprint and one set of pin shapes,
# so nothing moves and no wire changes. The slews are read from the
# extracted parasitics; reading a SPEF only annotates the timer.
read_spef -corner slow $scratch.spef
read_spef -corner fast $scratch.spef
set slews $::env(RESULTS_DIR)/5_4_eco_slews.rpt
report_check_types -max_slew -violators -no_line_splits -digits 4 > $slews
set handle [open $slews]
set drivers {}
foreach line [split [read $handle] \n] {
  if {[llength $line] >= 4 && [string match "*VIOLATED*" $line]} {
    set pin [fbc_find_pin $instances [lindex $line 0]]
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

# Pass the layout through with only those swaps when no hold needs a buffer
if {![dict size $holds]} {
  file delete $scratch.odb $scratch.spef $scratch.tcl
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
  puts "eco: no hold buffer needed, placement and wires unchanged"
  exit
}

# Delay each such data input by a chain of FBC_DELAY_CELL, as long as the
# setup slack at the slow corner allows: 10 ps a buffer fast, 30 ps slow
remove_fillers
global_route -start_incremental
set touched {}
set inserted 0
set short 0
set unfound 0
dict for {name slack} $holds {
  set setup [expr {[dict exists $setups $name] ? [dict get $setups $name] : 200.0}]
  set needed [expr {int(ceil(($margin - $slack) / 10.0))}]
  set allowed [expr {int(floor(($setup - $margin) / 30.0))}]
  set count [expr {min($needed, $allowed)}]
  if {$count < $needed} {
    incr short
  }
  set pin [fbc_find_pin $instances $name]
  if {$pin eq "NULL"} {
    incr unfound
    continue
  }
  for {set step 0} {$step < $count} {incr step} {
    set net [$pin net]
    lappend touched [sta::sta_to_db_net $net]
    set buffer eco_hold_[incr inserted]
    insert_buffer -buffer_cell $::env(FBC_DELAY_CELL) -net $net -load_pins $pin \
      -buffer_name $buffer -net_name ${buffer}_net
    lappend touched [$block findNet ${buffer}_net]
  }
}
puts "eco: $inserted buffers, $short endpoints held back by setup, $unfound ports or names not found"

# Place the new buffers with every other cell locked, since a cell that
# moves under its wires leaves spacing violations that the router does not
# clear. Keep two sites free on each side of a new buffer: one that abuts
# a routed cell can cover the access that the cell's pins were routed from,
# and the router then stops on those pins (DRT-1231).
set locked {}
set buffers {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    lappend buffers [$inst getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells $buffers] -left 2 -right 2
detailed_placement
set_placement_padding -instances [get_cells $buffers] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Connect the new buffers' supplies, and route globally the nets whose pins
# changed
global_connect
foreach net [lsort -unique $touched] {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Take every signal wire off and route all again from the guides, as the
# first detailed route did. A new session's router check finds spacing and
# end-of-line errors on the routed database, where that route ended clean
# and the deck passes, and repairing them in place went on for three passes
# and then stopped on pins without access (DRT-1231).
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets taken off, to be routed again from their guides"

# Route. Should the router still stop with DRT-1231, the nets of the pins
# that it names are routed again, for up to three rounds.
proc eco_unreachable {message} {
  set text $message
  set log $::env(LOG_DIR)/5_4_eco.log
  if {[file isfile $log]} {
    set handle [open $log]
    append text \n [read $handle]
    close $handle
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set round 0
set rerouted {}
while {$inserted} {
  incr round
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                 -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1} message]} {
    break
  }
  set pins [eco_unreachable $message]
  if {$round == 3 || ![llength $pins]} {
    utl::error FLW 973 "the ECO route stopped in round $round: $message"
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
  }
  global_route -end_incremental
  puts "eco: round $round stopped on [llength $pins] pins without access, their nets routed again"
}
puts "eco: [llength [lsort -unique $rerouted]] nets routed again for pins without access, in $round rounds"

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what the router left
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
puts "eco: $violations router violations left"
if {$violations} {
  utl::error FLW 971 "the ECO route left $violations violations"
}
file delete $scratch.odb $scratch.spef $scratch.tcl
write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb

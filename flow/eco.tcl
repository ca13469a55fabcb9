# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set margin $::env(FBC_ECO_HOLD_MARGIN)

# Extract the routed wires, and keep a copy of the layout for the sessions
# that measure one corner each
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scratch $::env(RESULTS_DIR)/5_4_eco_scratch
write_db $scratch.odb
write_spef $scratch.spef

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

# Take the worse of the functional mode and the flow's own constraints,
# which time the shift paths at the clk period with scan_en free
proc eco_worst {side corner libraries bound} {
  set worst {}
  foreach mode {func flow} {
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

# Delay each such data input by a chain of FBC_DELAY_CELL, as long as the
# setup slack at the slow corner allows: 10 ps a buffer fast, 30 ps slow
remove_fillers
global_route -start_incremental
set touched {}
set inserted 0
set short 0
dict for {name slack} $holds {
  set setup [expr {[dict exists $setups $name] ? [dict get $setups $name] : 200.0}]
  set needed [expr {int(ceil(($margin - $slack) / 10.0))}]
  set allowed [expr {int(floor(($setup - $margin) / 30.0))}]
  set count [expr {min($needed, $allowed)}]
  if {$count < $needed} {
    incr short
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    continue
  }
  for {set step 0} {$step < $count} {incr step} {
    set net [$pin net]
    lappend touched [get_full_name $net]
    set buffer eco_hold_[incr inserted]
    insert_buffer -buffer_cell $::env(FBC_DELAY_CELL) -net $net -load_pins $pin \
      -buffer_name $buffer -net_name ${buffer}_net
    lappend touched ${buffer}_net
  }
}
puts "eco: $inserted buffers, $short endpoints held back by setup"

# Place the new buffers, then route again every net whose pins changed
detailed_placement
check_placement -verbose
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {$inserted} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
    -droute_end_iter 64 -verbose 1
}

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
file delete $scratch.odb $scratch.spef
write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb

# Hold repair one corner at a time

# Measure in sessions of one corner each, as sign-off does, since with both
# corners loaded the arrivals behind the clock gates and on ctl_clk come out
# up to 25 ps off. Gives a dict of endpoint slack below the bound by side.
proc fbc_corner_slacks {corner libraries bound} {
  set scratch $::env(RESULTS_DIR)/5_1_hold_fix_$corner
  set environment [list FBC_PROJECT=[file dirname [file dirname $::env(FBC_SDC_FILE)]] \
    FBC_DATABASE=$::env(RESULTS_DIR)/5_1_hold_fix.odb FBC_KIT=$::env(PLATFORM_DIR) FBC_CORNER=$corner \
    FBC_MODE=flow FBC_LIBS=$libraries FBC_CLOCK_LAYER=$::env(FBC_CLOCK_LAYER) \
    FBC_REPORT=$scratch.rpt FBC_DETAIL=$scratch.txt FBC_DETAIL_BELOW=$bound]
  file delete $scratch.txt
  catch {exec env {*}$environment openroad -no_splash -exit $::env(FBC_FLOW_DIR)/timing_report.tcl \
    > $scratch.log 2>@1}
  if {![file exists $scratch.txt]} {
    utl::error FLW 976 "the timing measurement at $corner failed, see $scratch.log"
  }
  set slacks {}
  set handle [open $scratch.txt]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
      dict set slacks [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
  }
  close $handle
  return $slacks
}
proc fbc_hold_measure {} {
  write_db $::env(RESULTS_DIR)/5_1_hold_fix.odb
  set fast [fbc_corner_slacks fast $::env(FAST_LIB_FILES) $::env(FBC_GRT_HOLD_MARGIN)]
  set slow [fbc_corner_slacks slow $::env(SLOW_LIB_FILES) 200]
  file delete $::env(RESULTS_DIR)/5_1_hold_fix.odb
  return [list [expr {[dict exists $fast min] ? [dict get $fast min] : {}}] \
    [expr {[dict exists $slow max] ? [dict get $slow max] : {}}]]
}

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

# Delay each data input whose hold slack at the fast corner is below the
# margin by a chain of delay cells, as long as the setup slack at the slow
# corner stays above its floor
source $::env(FBC_FLOW_DIR)/hold_cells.tcl
lassign [fbc_hold_measure] holds setups
set inserted 0
set short 0
set unfound 0
global_route -start_incremental
dict for {name slack} $holds {
  set setup [expr {[dict exists $setups $name] ? [dict get $setups $name] : 200.0}]
  lassign [fbc_hold_chain [expr {$::env(FBC_GRT_HOLD_MARGIN) - $slack}] [expr {$setup - $::env(FBC_SETUP_FLOOR)}]] cells held
  incr short $held
  set pin [fbc_find_pin $instances $name]
  if {$pin eq "NULL"} {
    incr unfound
    continue
  }
  foreach cell $cells {
    set buffer hold_fix_[incr inserted]
    insert_buffer -buffer_cell $cell -net [$pin net] -load_pins $pin \
      -buffer_name $buffer -net_name ${buffer}_net
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fix.rpt
puts "hold repair: [dict size $holds] endpoints below $::env(FBC_GRT_HOLD_MARGIN) ps at the fast corner alone, $inserted buffers, $short held back by setup, $unfound ports or names not found"

# Report what is left at each corner alone
lassign [fbc_hold_measure] holds setups
set worst 0.0
dict for {name slack} $holds {
  set worst [expr {min($worst, $slack)}]
}
puts [format "hold repair: %d endpoints left below %s ps, worst %.1f ps" [dict size $holds] $::env(FBC_GRT_HOLD_MARGIN) $worst]

# Timing at one corner

proc fail {message} {
  puts "timing: FAIL: $message"
  exit 1
}

# Load the layout at one corner
set corner $::env(FBC_CORNER)
set mode $::env(FBC_MODE)
set database $::env(FBC_DATABASE)
if {![file isfile $database]} {
  fail "no database $database"
}
foreach library $::env(FBC_LIBS) {
  read_liberty $library
}
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  fail "$database holds no design"
}
set ::clock_tree_built 1
cd $::env(FBC_PROJECT)

# Take extracted parasitics where there are some, else estimate them with
# the clocks defined and propagated, since the placement estimate gives an
# ideal clock's nets no wire. Either way they come before the port budgets, which
# take their reference register from the clock arrivals when they are read.
source $::env(FBC_KIT)/setRC.tcl
set_wire_rc -clock -layer $::env(FBC_CLOCK_LAYER)
set spef [expr {[info exists ::env(FBC_SPEF)] ? $::env(FBC_SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "no parasitics $spef"
  }
  read_spef $spef
  set parasitics "extracted"
} else {
  read_sdc constraints/clocks_[expr {$mode eq "shift" ? "shift" : "func"}].sdc
  set_propagated_clock [all_clocks]
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

# Read the mode's constraints with the tree built
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Leave test_mode free in shift once the budgets are read. Held at 1 on the
# divider's clock gate, it stops OpenSTA passing any edge through that gate,
# so ctl_clk would lose its source latency and its registers would show hold
# misses that are not there. test_mode drives nothing but that gate, whose
# enable path this adds.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  puts "timing: test_mode left free in shift, so that ctl_clk keeps its source latency through the divider's gate"
}

# Count the endpoints below zero slack on each side
set report $::env(FBC_REPORT)
set summary [open $report w]
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  set line [format "timing: %s %s %s: worst %s slack %.1f ps, TNS %.1f ps, %d failing endpoints (%s)" \
    [file rootname [file tail $database]] $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    $slack $tns $failing $parasitics]
  puts $line
  puts $summary $line
}
close $summary

# Measure the scan enable tree in shift: its buffers, its sinks (scan flops'
# input muxes and clock gates' test enables), the worst slack at the sinks
# and the worst slew anywhere in it. Pin properties come in ps.
if {$mode eq "shift"} {
  set buffers 0
  set flops 0
  set gates 0
  set others 0
  set slack_setup 1e9
  set slack_hold 1e9
  set gate_setup 1e9
  set gate_hold 1e9
  set slew 0.0
  set nets [get_nets scan_en]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr buffers
        lappend nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
        continue
      }
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      set slack_setup [expr {min($slack_setup, $setup)}]
      set slack_hold [expr {min($slack_hold, $hold)}]
      if {[string match ICG* $cell]} {
        incr gates
        set gate_setup [expr {min($gate_setup, $setup)}]
        set gate_hold [expr {min($gate_hold, $hold)}]
      } elseif {[string match SDF* $cell]} {
        incr flops
      } else {
        incr others
      }
    }
  }
  if {!$flops || !$gates} {
    fail "the scan enable tree reaches $flops scan flops and $gates clock gates"
  }
  set line [format "timing: %s shift %s: scan_en tree of %d buffers to %d scan flops, %d clock gates and %d other pins: setup slack %.1f ps, hold slack %.1f ps, at the clock gates %.1f and %.1f ps, worst slew %.1f ps" \
    [file rootname [file tail $database]] $corner $buffers $flops $gates $others \
    $slack_setup $slack_hold $gate_setup $gate_hold $slew]
  puts $line
  set summary [open $report a]
  puts $summary $line
  close $summary
}

# List the endpoints below a slack bound on each side, when asked for
if {[info exists ::env(FBC_DETAIL)]} {
  set detail [open $::env(FBC_DETAIL) w]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $::env(FBC_DETAIL_BELOW)] {
      puts $detail [list $side [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    }
  }
  close $detail
}

# Add the worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# Timing at one corner

proc fail {message} {
  puts "timing: FAIL: $message"
  exit 1
}

# Load the layout at one corner and read one mode's constraints from the
# project root, with the tree built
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
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Take extracted parasitics where there are some, else estimate them
source $::env(FBC_KIT)/setRC.tcl
set_wire_rc -clock -layer $::env(FBC_CLOCK_LAYER)
set spef [expr {[info exists ::env(FBC_SPEF)] ? $::env(FBC_SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "no parasitics $spef"
  }
  read_spef $spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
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

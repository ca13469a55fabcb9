# Final timing

# Read the extracted parasitics for each corner, since one read for both
# leaves the fast corner's hold a few ps off
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 990 "no parasitics $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report setup at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/6_final_timing.rpt
set summary [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts $summary [format "worst %s slack at %s: %.1f ps" $side $corner $slack]
    puts [format "final: worst %s slack at %s: %.1f ps" $side $corner $slack]
  }
}
close $summary
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

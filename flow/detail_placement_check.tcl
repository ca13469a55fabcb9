# Detailed placement checks

source $::env(FBC_FLOW_DIR)/checks.tcl

# Check legality, macros and supplies
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  utl::error FLW 960 "$violations placement violations after detailed placement"
}
check_macros "detailed placement"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_timing_setup "detailed placement"

# Report placed timing at both corners
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
set summary [open $report a]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    puts $summary [format "worst %s slack at %s: %.1f ps" $side $corner [sta::time_sta_ui $slack]]
  }
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report

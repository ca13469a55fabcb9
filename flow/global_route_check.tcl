# Global route checks

# Read the constraints again on the global-route parasitics, as sign-off
# reads them after its extraction, so that the port budgets take their
# reference registers from routed clock arrivals. The flow's own repair at
# this stage is skipped because it times from the constraints as they were
# read before the parasitics.
set directory [pwd]
cd [file dirname [file dirname $::env(FBC_SDC_FILE)]]
read_sdc $::env(FBC_SDC_FILE)
cd $directory
set_propagated_clock [all_clocks]

# Repair slews and setup at the slow corner. Slews are repaired to 10%
# under the limit, because after routing some nets came out over it (8 in
# one trial, the worst by 0.7 ps) where this estimate had them under it.
global_route -start_incremental
set ::env(SLEW_MARGIN) 10
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# Take back the hold exclusion, then repair hold with each corner measured
# alone
unset_path_exceptions -hold -to $::fbc_control_registers
source $::env(FBC_FLOW_DIR)/hold_fix.tcl

# Count the overflow, which must be none. The router stops on congestion, so
# any here means that it was told to go on.
set congestion $::global_route_congestion_report
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
if {$overflow} {
  utl::error FLW 980 "global route left $overflow congested places ($congestion)"
}
puts "global route: no overflow"

# Report timing on global-route parasitics at both corners
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
set summary [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts $summary [format "worst %s slack at %s: %.1f ps" $side $corner $slack]
    puts [format "global route: worst %s slack at %s: %.1f ps" $side $corner $slack]
  }
}
close $summary
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

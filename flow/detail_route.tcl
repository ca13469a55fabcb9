# Detailed route checks

# Count the router's remaining violations
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc]} {
  utl::error FLW 985 "the router wrote no violation report $drc"
}
set handle [open $drc]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
set count [open $::env(REPORTS_DIR)/5_route_drc_count.txt w]
puts $count $violations
close $count
puts "detailed route: $violations violations left"
